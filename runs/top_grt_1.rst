top_grt_1: trial global route of the top
========================================

``make top-grt`` on the database of top_place_2 (a629c31, tile view ``trial_s3``): FastRoute on M2 to M7 with the
platform's 0.25 adjustment on every layer and ten congestion iterations. It took 15.6 minutes.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1181256        383703           32.48%             3 /  1 / 608
    M3             1447876        467025           32.26%             1 /  3 / 167
    M4             1116469        338414           30.31%             4 /  1 / 749
    M5             1084887        272748           25.14%             1 /  5 / 261
    M6             1205251        327907           27.21%             4 /  1 / 2362
    M7             1632343        351659           21.54%             1 /  4 / 271
    Total          7668082       2141456           27.93%            14 / 15 / 4418

M6 over the tile rows
---------------------

The flow counts the nets whose M6 route crosses a vertical line through the middle of each tile and each channel of a
row, against the row's M6 tracks. Of a row's 1,175 tracks, the via stacks under the M8 stripes take 176, which leaves
749 after the router's adjustment.

.. code-block:: text

    row     cut_um  tracks   supply  usable  demand  share
    0       259.67    1175      176     749     143    19%
    1        85.14    1175      176     749     171    23%
    1       216.04    1175      176     749     164    22%

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Wires across the middle of a row
     - about 770
     - 164 (row 1), 126 (row 0)
   * - Usable tracks
     - about 1,100
     - 749

The rows carry a fifth of the plan's wires. The cross-lane pins sit on the tiles' east and west edges, so the links to
partners one tile away meet in the channel between them, and only the links two tiles away cross a tile. The issue
word comes down the spine and the result words leave on the tiles' east edges, so neither crosses a row.

Overflow
--------

The overflow sits in the spine instead. 144 of the 178 five-micron M6 bins over capacity lie in the 12 um channel
between the rows, along its whole length, with up to 142 nets in a bin that has 58 usable tracks. The spine carries
the issue word (64 bits of FIFO data for each tile and 192 shared bits), the configuration bus, ``xlane_in2`` of every
tile (from the partner across the spine) and the repair buffers of all of them. The rest is at the mouths of the
channels on the north band and at the east edge, where 256 result pins on M4 meet the output band.

The picture shows the M6 demand in 5 um bins against 0.75 of their tracks, with the tiles and macros outlined.

.. image:: top_grt_1.png

Next steps, in the plan's order: take the router's adjustment on M6 and M7 down where they run over the tiles, so
that the issue word may leave the spine on M6 over the row beside it, and raise the congestion iterations. If the spine
still overflows, the per-tile FIFO slices should enter from the row side rather than from the spine, which moves their
pins on the tile.

Not checked: detailed routing, and whether the 4,418 overflowed gcells survive more iterations.
