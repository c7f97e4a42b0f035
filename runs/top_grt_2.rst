top_grt_2: global route of the top after its clock trees (stopped unconverged)
=============================================================================

``make top-grt`` on ``top_cts_1`` (flow of ff7a206), with the adjustment at 0.25 on M2 to M5 and 0.1 on M6 and M7,
and the stock 30 congestion iterations. The router's overflow reports at every fifth iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Overflowed gcells
   * - 5
     - 7,076
   * - 10
     - 3,058
   * - 15
     - 2,214

Each iteration took two to five minutes. The run was stopped in its 18th iteration, after 61 minutes, once the
diagnosis below had led to a change in hold repair (``top_cts_1``, Hold delay cells), so the top has no global route,
detailed route or GDS from this session.

Of the 2,214 overflowed gcells at iteration 15, 1,468 are horizontal and 746 vertical. 1,307 lie over the tiles, where
only M6 and M7 are free and the via stacks under the M8 stripes take rows of M6, 532 in the channels between the
columns, 204 in the spine and 168 in the west band. The nets named in them are, by count:

.. code-block:: text

    unnamed repair nets (hold buffers)   16415
    pt_in_data[*]                         3528
    u_passthrough/_*_                     3334
    lane_word*                            1398
    u_passthrough/net*                    1030
    gen_sin*.u_sin/_*_                     944
    xlane*                                 497
    issue_vector*                          420

The nets of the 15,512 hold buffers (``top_cts_1``) lead, then the pass-through: its input ports, which needed about
70 ps of hold delay each, and its 514 wires from stage 1 in the north band down to stage 2 in the south band. The
first trial route (``top_grt_1``), before scan, clock trees and hold repair, had 4,418 overflowed gcells, nearly all in
the spine.

Next steps, from this diagnosis. The port hold need grows with the insertion, about 10% of it at FF with the 5%
derates each way, so a shorter tree would need fewer hold buffers. A tree of BUFx12 only, tried on the same placement,
gave a mean of 593.5 ps at the ``clk`` flops against 584.4 ps with the stock BUFx24, so the depth through the clock
gates and not the buffer size sets it. Hold delay cells in place of buffers would cut the count: the platform bars
the ``HB*xp*`` delay cells with its ``*xp*`` rule, and the top could free them for hold repair. Hold buffers should
also stay in the band of their flop, and the pass-through's southbound wires could be given their own M7 tracks in
the channels between the columns.

With hold delay cells
---------------------

The global route of the trial with hold delay cells (6,283 hold cells) and that of the flow's own run with them
(4,211) overflowed less at the same iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 15,512 hold buffers
     - 6,283 hold cells (trial)
     - 4,211 hold cells (flow)
   * - 5
     - 7,076
     - 5,328
     - 5,616
   * - 10
     - 3,058
     - 1,468
     - not reached
   * - 15
     - 2,214
     - not reached
     - not reached

Neither had ended when the session closed. The flow's run restarts from its clock tree database at ``make top-grt``.
