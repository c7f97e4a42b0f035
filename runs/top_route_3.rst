top_route_3: the west band redesigned
=====================================

Three runs of the top with the redesigned west band (Flensburg-PCU floorplan, FIFO macros and West band routing
budget), all from RTL 145b1d5 and the tile of ``tile_route_2``:

- ``build/top_j``, flow of b2f796b: the outer macro column faces west to ``vin0``'s logic at the die edge, the scalar
  FIFOs sit at the band's ends, the grid's via stacks from M5 to M8 have three rows of cuts, and the spine has an M8
  pair of its own. Its global route failed.
- ``build/top_k``, the same with a clock transition limit before the tree and a tree buffer every 50 um (a trial of the
  clock tree only). Its global route failed as the first one did.
- ``build/top_l``, flow of ff8f30f: the strips' regions reach the middle of the gap between the columns, the leaf
  balance puts a BUFx12f in front of each leaf net's sinks, and the tree has a buffer every 50 um.

Clock spread of the second routed top, traced
---------------------------------------------

``scripts/trace_clock_paths.tcl`` followed the earliest and the latest ``clk`` flop of ``top_route_2`` through its
placed (``4_cts.odb``, placement parasitics), globally routed (``5_1_grt.odb``, global route parasitics) and routed
(``6_final.odb`` with its SPEF) databases at SS, with every clock net's wire by layer, its vias and open pins. Plain sta
on the final netlist and SPEF gave the same arrivals for both flops. The 496 ps spread that ``make clock-tree-top``
reported counts the clock gates' pins among the registers: the earliest pin, at 373.7 ps, is a clock gate's. The flops
alone spread as follows (late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk flops
     - Spread
     - FIFO macros against the flops
     - axi_clk against the flops
   * - Clock tree, placement parasitics
     - 609.5 to 705.2
     - 95.7
     - +23.2
     - -14.1
   * - Global route parasitics
     - 626.3 to 887.1
     - 260.8
     - +91.6
     - -104.5
   * - Final, SPEF
     - 566.1 to 869.4
     - 303.3
     - +95.7
     - -105.4

Almost all of the growth is there at global route. The latest flop (a scalar FIFO 2 entry) gains 248 ps, and four
nets of its path carry it: ``clknet_1_0_0_clk`` grew from 49 um of half-perimeter to 219 um of route (+68 ps), and
``delaynet_62``, ``delaynet_63`` and ``delaynet_64`` 1.35 to 1.9 times (+75, +23 and +63 ps). The first of them carries
the west half of the tree along the spine, and global route took it out of the crowded spine down to y = 44 um and
back. Behind those nets sit 4,058 flops, whose mean arrival went from 629 to 759 ps, while the east half (1,864 flops)
moved from 626 to 634 ps. The FIFO macros hang on the same branch, which gives their +96 ps, and the compact ``axi_clk``
tree did not move, which gives its -105 ps. The early flops' balance chains of BUFx4 on short nets did not change with
the route, so the leaves padded at placement stayed where they were while the long-wire leaves moved.

Checked and ruled out, with the traced figures:

- clock wire on M2 and M3: 42% of all clock wire, but only 22% on the 103 nets over 50 um, and 0.1 to 2.6 um on the
  nets that add the delay;
- open clock nets: none (every clock pin touches its net's wire, the SPEF has none outside its driver's network, and
  the sign-off's LVS found no open net);
- shorts: 208 router markers sit on 163 clock nets, most of them balance nets in the west band, none on the two traced
  paths, and a short does not reach the SPEF;
- moved or resized tree cells: none of the 2,301 changed between the clock tree and the final database;
- the estimate's resistance and capacitance: within -20 to +30% (R) and +25% (C) of the routed nets' per-um values;
  the 4.5 times longer route is what counts.

The slow BUFx24 stages (60 over 130 ps after routing, 52 already at placement) sit behind long unsplit nets, such as
``clknet_2_0_0_clk_regs`` (19 loads, 276 um), whose input transitions of 430 to 690 ps slow the buffer itself to 75 to
100 ps. The tree's transitions already reached 490 ps at placement. The present plan takes the spine's congestion down
(global route converged without overflow there) and the leaf transitions (BUFx12f at the head of each balance chain);
a tree of our own with a routed trunk is the remaining fix.

First run (top_j)
-----------------

Placement inserted 3,987 buffers (3,994 in ``top_route_2``) and left +7.0 ps of setup with ideal clocks. The west band
budget (``scripts/west_band_budget.tcl`` on ``3_place.odb``)::

   column   orient       x_um  height_um m6_tracks grid_lost  m6_free crossing     pins
   outer    R0          10.00     118.00     1843      225     1618      515      832
   inner    MY          22.36     118.00     1843      225     1618      515      832

against 825 tracks lost and 853 signals crossing the inner column in ``top_route_2``. The placement's own tile landing
points (``pcu_tile_power_sources.toml``) came out byte for byte the same as the committed ones.

A trial global route of the placed top (``make top-trial-grt``, ten rounds, congestion allowed) left 424 overflowed
cells: 261 in the spine, 158 over the tiles and channels, 4 in the west band. The clock tree step aimed the leaf
balance at 736.3 ps (677.7 in ``top_route_2``) and left the two leaf nets of the band's ends later, as DR-14 foresaw::

   [INFO FLW-0923] clk balance: target 736.3 ps, 2 leaf nets later than it by more than 20 ps:
       clknet_leaf_15_clk_regs 822.6 ps, clknet_leaf_16_clk_regs 781.8 ps
   [INFO FLW-0922] clk balance: 1434 buffers in front of leaf nets

The database holds 7,490 hold cells (6,326 in ``top_route_2``).

Global route fell from 2,958 overflowed cells at its fifth round to 56 at its twentieth (4,908 and 2 in
``top_route_2``), then stalled, and failed after 30 more rounds::

   [ERROR GRT-0116] Global routing finished with congestion.

Of the last 36 overflowed cells, 29 lay over the inner column's southern macro next to its pin edge (x = 29 to 30 um,
y = 81 to 95 um) and 6 at the band's east edge beside them. The nets there were ``vin0``'s macro write data and write
addresses. Their hold cells (``u_vin0/gen_macro[0].ram/hold9291`` at x = 36.3 um, for example) and 24 repair buffers
of ``u_vin0``'s pointers and read enable (``u_vin0/wire4452`` at x = 32.8 um) stood east of the inner column, so those
nets crossed both columns twice. The resizer put each new cell at the outer macro, inside the box of the east strip's
region, which then reached over both columns, and the legalizer took it to the nearest row of that region.

Clock transitions at the flops (SS, placement parasitics) reached 148 ps. 1,287 flops above 85 ps hung on the leaf
balance's BUFx4 buffers, each of which drove 29 to 45 flops.

Clock trial (top_k)
-------------------

``set_max_transition 60 -clock_path`` before the tree and ``CTS_BUF_DISTANCE = 50``. The balance target fell to
702.8 ps with 1,659 buffers and 7,165 hold cells, but the flops' clock transitions did not change (2,391 flops over
60 ps at SS in both runs), so the tree builder does not read the limit, and it was dropped. Its global route stalled as
the first run's did, over the same macro.

Second run (top_l)
------------------


The strips' regions now reach the middle of the gap between the macro columns, so a cell that the resizer puts at a
macro joins the strip that the macro's pins face. Placement inserted 3,977 buffers and left +55.7 ps of setup with
ideal clocks. The budget is the first run's (515 signals across each column, 225 tracks lost). Of the cells on
``u_vin0``'s nets after the clock tree, 4 stand east of x = 20 um (239 in the first run).

The clock tree step::

   [INFO FLW-0923] clk balance: target 696.6 ps, 3 leaf nets later than it by more than 20 ps:
       clknet_leaf_16_clk_regs 717.2 ps, clknet_leaf_14_clk_regs 791.7 ps, clknet_leaf_15_clk_regs 750.0 ps
   [INFO FLW-0922] clk balance: 1524 buffers in front of leaf nets
   [INFO FLW-0920] balance: 31 buffers at the axi_clk root, axi_clk flops 16.5 ps before the clk flops

With a BUFx12f at the head of each balance chain the flops' clock transitions at SS reach 76.9 ps (148.0 ps in the
first run), 53 flops lie over 60 ps (2,391), and the middle 98% of the flops arrive within 677.3 to 704.1 ps. The
database holds 6,765 hold cells.

Global route converged in 30:41 with no overflow (``5_1_grt.log``)::

   Iteration   5     10    15
   top_l     3,058   378     6      (west band 4, 1, 0)
   top_j     2,958   427    70      (west band 75, 50, 46; failed after 30 more rounds)
   top_i     4,908   968   128      (top_route_2; west band 220, 78, 25)

   Total          8763014       2345383           26.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1473732 um                (top_route_2: 1621337 um)

The west band's demand map (``scripts/west_band_congestion.tcl`` on ``5_1_grt.odb``, M5 to M7, bins of 2.28 um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Bins over 75%, top_route_2
     - Bins over 100%, top_route_2
     - Bins over 75%, this run
     - Bins over 100%, this run
   * - M5
     - 338
     - 42
     - 144
     - 1
   * - M6
     - 123
     - 24
     - 2
     - 0
   * - M7
     - 92
     - 2
     - 0
     - 0

.. image:: top_route_2_west_band.png
   :width: 400

The west band's demand in ``top_route_2``: the strip east of the inner column over capacity along the columns' height.

.. image:: top_route_3_west_band_first.png
   :width: 400

The first run (failed global route): the hold cells of ``vin0``'s macro inputs east of the inner column.

.. image:: top_route_3_west_band.png
   :width: 400

This run: one bin over 100%, at the band's east edge.

Timing with the global route's parasitics (``5_1_grt_report.log``) was not nearly met, and the detailed route was
started anyway, to judge the band's routability within the session::

   worst slack max -362.4       (top_route_2: -290.6)
   worst slack min -284.8       (top_route_2: -220.2)
   pins over the transition or load limit: 4126 (5_1_grt_violators.rpt)      (top_route_2: 4745)
   clk registers                  6556  min   701.8  mean   788.2  max   975.3
   tile clock pins + insertion       8  min   775.3  mean   903.7  max  1044.9
   axi_clk registers               100  min   690.5  mean   692.4  max   695.3
   FIFO macro clock pins            16  min   745.9  mean   840.0  max   897.2

The clock tree did not change between the tree step and global route (the same 2,462 cells, none moved or resized),
so all of the spread comes from the routes. Global route needed 19 rounds to clear the overflow in the spine and over
the tiles, and took six of the tree's trunk nets out of the spine (``scripts/trace_clock_paths.tcl`` and the route
guides, at SS). One balance buffer drove the clock pins of tiles 0, 1, 6 and 7, 91 um apart, and its net was routed
through the north band (389 um of guide for 103 um of half-perimeter): those tiles' pins came 310 to 345 ps later than
at the tree step, at 533 to 621 ps of transition. A BUFx24 that drove 13 leaf buffers of the west band over 361 um
(``clknet_2_1_0_clk_regs``) added 171 ps, and its leaf buffers saw 867 ps of transition. Six spine trunks account for
83 of the 100 ps by which the flops' mean arrival grew.

Detailed route and final
------------------------

``make top-route TOP_DRT_END_ITERATION=5`` (passes 0 to 5, 12 threads, 50:54 in all, peak 26.2 GB)::

   [INFO DRT-0199]   Number of violations = 22280.        pass 0, 13:23     (top_route_2: 34,074)
   [INFO DRT-0199]   Number of violations = 4356.         pass 1, 18:16     (top_route_2: 12,567)
   [INFO DRT-0199]   Number of violations = 3168.         pass 2,  9:18     (top_route_2: 12,238, last pass)
   [INFO DRT-0199]   Number of violations = 165.          pass 3,  5:29
   [INFO DRT-0199]   Number of violations = 30.           pass 4,  2:34
   [INFO DRT-0199]   Number of violations = 2.            pass 5,  0:15

The two left are spacings at the east edge, beside the ``sout0`` pins (``5_route_drc.rpt``)::

   violation type: Metal Spacing   srcs: net:sout0_data[12]        bbox = (413.7490, 37.0320) - (413.8360, 37.1000) on Layer M4
   violation type: Metal Spacing   srcs: net:VSS net:net6596       bbox = (412.3080, 39.4370) - (412.3260, 39.4510) on Layer M3

The router was stopped after its sixth pass by the run's setting; the next run lets it make up to ten.
``make top-final`` wrote the final database, SPEF, netlist and GDS with the tile merged. The placement's landing
points for the tile's IR run are the committed ones, byte for byte.

.. image:: top_route_3.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``: tiles light grey, FIFO macros dark grey, flops dark
blue, clock gates red, buffers and inverters green, hold cells orange, other logic light blue; fill, tap and decap
cells left out.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 9 --record --out build/signoff/pcu_route3`` (1,700 s for DRC, the longest
check)::

   SIGNOFF FAIL pcu (not signed off): 22 passed; failed: drc, lvs; open: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

DRC and LVS failed only on their stale pending rows (``nothing fails under the pending row``): every judged rule of
the deck passes in its sampled windows, the 726 'Max. vertical width of M6' markers among them, and the GDS has no
short. The rows were removed. The open items::

   OPEN  routing      rules/Metal_Spacing/M3 1: VSS and net6596 at 412.317 39.444 um
                      rules/Metal_Spacing/M4 1: sout0_data[12] at 413.793 37.066 um
   OPEN  ir           drop/VDD 2.308 % (at most 1.5), 16.2 mV at clkbuf_leaf_4_clk (33.642, 96.93)
                      drop/VSS 1.9239 % (at most 1.5), 13.5 mV at clkbuf_leaf_4_clk (33.642, 97.2)
   OPEN  slack        setup/func/SS -0.37021 ns, u_tile0/out_valid to u_sout1/gen_entry[12].entry_gate/icg/ENA
                      hold/func/FF -0.21281 ns, scan_in[2] to u_tile1/scan_in[0]; 2239 of 19527 endpoints miss
                      output_setup/func/SS -0.010132 ns at scan_out[12]; output_hold/func/FF -0.047637 ns at scan_out[10]
   OPEN  clocks       port_skew/func/SS/clk 0.16439 ns (at most 0.0588); slew/func/TT 128.4 ps (at most 60),
                      111 of 6657 pins over
   OPEN  electrical   slew/func/SS 2501 pins over; worst u_sout1/_5417_/B 0.9634 ns; capacitance 16 pins over

IR got worse. The three rows of cuts in the stacks from M5 to M8 raised the mean drop on VDD from 0.67 to 1.07 mV and
the drop below which 99% of the pins lie from 5.5 to 7.9 mV, and the worst sits at a clock leaf buffer at the start of a
row beside the inner column's halo. DR-16 foresaw it: up to seven rows keep the M6 pad under 0.64 um.

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_2
     - top_route_3
   * - Global route
     - converged at 21 rounds, 45 min
     - converged at 19 extra rounds, 31 min
   * - Router violations after its last pass
     - 12,238 (three passes)
     - 2 (six passes)
   * - DRC rules failing in the sampled windows
     - 17 of 20
     - 0
   * - LVS shorts
     - 585
     - 0
   * - IR drop, VDD and VSS
     - 1.19%, 1.53%
     - 2.31%, 1.92%
   * - Setup at SS, hold at FF
     - -399.7 ps, -234.1 ps
     - -370.2 ps, -212.8 ps
   * - Clock slew at TT, pins over 60 ps
     - 194.6 ps, 943
     - 128.4 ps, 111
   * - Port skew at SS
     - 156.8 ps
     - 164.4 ps
   * - Slew pins at SS
     - 2,863
     - 2,501
   * - Power
     - 170.25 mW
     - 169.29 mW

Own checks on the final database
--------------------------------

``make check-top-floorplan``: channels 11.928 to 11.976 um, 51,589 cells of 7,058.1 um\ :sup:`2`, 19.5% of the free
core area; it passes.

``make clock-tree-top`` with the final SPEF, at SS::

   CLOCK: clk registers                     6667    405.9    702.2    869.3    463.4
   CLOCK: FIFO macro clock pins               16    668.8    765.5    824.6    155.7
   CLOCK: tile clock pins                      8    501.2    623.5    745.3    244.0
   CLOCK: tile registers                   12732    580.6    703.8    727.7    147.1
   CLOCK: axi_clk registers                  100    618.6    621.1    623.4      4.8
   CLOCK: mean of the tile registers against the clk registers +1.6 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +63.3 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -81.1 ps (limit 30.0 ps)

``make flat-timing`` (into ``build/flat_timing_l``)::

   ss     func   overall              setup      -568.1  FAIL   u_tile6/out_valid -> u_sout1/gen_entry[12].entry_gate/icg/ENA
   ss     func   bank read            setup       718.8  pass
   ss     func   cross-lane           setup      -472.9  FAIL   u_tile0/.../bank.xlane[10] -> u_tile2/.../operand[42]
   ff     func   overall              hold       -276.8  FAIL   u_config/cfg_valid -> u_tile1/config_registers.bus_valid
   ff     func   bank read            hold         60.4  pass
   ff     func   cross-lane           hold       -130.9  FAIL   u_tile3/.../bank.xlane[11] -> u_tile1/.../operand[11]
   FLAT TIMING FAIL (8 rows)

The cross-lane paths got worse (-110.3 and -16.3 ps in ``top_route_2``) because the clock pins of tiles 0, 1, 6 and 7
came up to 250 ps after those of tiles 2 to 5, through the balance net that global route took into the north band.
``make scan-shift-top`` and ``make exit-criteria`` were not run on this database.

ECO stage, tried
----------------

``flow/pcu/eco.tcl`` (``make top-eco``) repairs the routed database with its extracted parasitics, legalizes only the
new and resized cells, and routes the nets they touch again. It was tried on ``top_route_2``'s final database in a
scratch work folder. The repair did its part::

   worst slack max -399.7 / min -246.8                        (before, as the sign-off read them)
   [INFO RSZ-0034] Found 1707 slew violations.   [INFO RSZ-0038] Inserted 922 buffers in 1703 nets.
   setup repair   final ... -97.389 ... scan_out[14]
   hold repair    final ... -95.793 ... u_vin1/gen_macro[0].ram/macro/ren_in     [WARNING RSZ-0064]
   [INFO FLW-0930] eco: 10662 nets to route again

but its incremental global route of those 10,662 nets had not ended after 45 minutes, nor after 24 minutes with five
rounds against congestion, and both tries were stopped. The stage is not part of ``make signoff``, and no routed
database has been repaired yet.

What was not done
-----------------

- The detailed route started with setup at -362.4 ps and hold at -284.8 ps at global route, far from nearly met.
- The clock tree is still the tree builder's, balanced by buffers, at about twice the insertion that the floorplan
  needs (Flensburg-PCU floorplan, Top clock tree).
- The axi_clk tree is still balanced by 31 buffers at its root.
- The scalar FIFOs' flag path to the issue unit (DR-15) was not read from the reports.
