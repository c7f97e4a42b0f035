Tile at S = 3: placement, clock tree and global route
=====================================================

With ``pcu_pkg::STAGES`` set to 3 (commit 9be0e22), we ran the tile's own flow from ``make tile-place`` and
``make tile-grt`` at flow commit 6241f7e, with ``PLACE_DENSITY_LB_ADDON = 0.05`` in place of a fixed density of 0.66.
GPL had raised that fixed value to 0.68 with a warning (GPL-0302), because the cells alone fill 68% of the free area.
Since the trial run, the function unit has gained a leading-zero anticipator, so the tile is 10% larger than the S = 3
trial.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization
     - WNS, SS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Synthesis
     - 27,962
     - 3,410
     - 58.0%
     -
     -
     -
   * - Placement (ideal clocks)
     - 28,346 (27,349 and 997 taps)
     - 3,637
     - 61.8%
     - 5.9
     - 0.0
     - 11.0
   * - Global route (propagated clocks, after setup and hold repair)
     - 32,101
     - 4,000
     - 68.0%
     - -8.2
     - -22.2
     - 14.9

The outline is 78.84 um square. At placement every path class meets::

   FU first cycle       34.1  gen_stage[1].stage.operand[88]$_DFF_P_/QN -> gen_stage[1].stage.fu.leading_zeros_q[1]$_DFF_P_/D
   FU second cycle       5.9  gen_stage[2].stage.fu.take_plus_one_q$_DFF_P_/QN -> out_word1[12]$_DFF_P_/D
   bank read           788.2  gen_stage[2].stage.bank.entries[181]$_DFF_P_/QN -> gen_stage[2].stage.operand[53]$_DFF_P_/D
   cross-lane in       398.9  xlane_in2[85] -> gen_stage[2].stage.operand[53]$_DFF_P_/D
   cross-lane out      102.8  gen_stage[0].stage.bank.xlane[30]$_DFF_P_/QN -> xlane_out[30]
   issue word          345.5  in_valid -> gen_stage[0].write_valid$_SDFF_PN0_/D
   result words        274.1  out_valid$_SDFF_PN0_/QN -> out_valid

Global route finds no overflow on any layer, with M2 at 60%, M3 at 52%, M4 at 38% and M5 at 8% of their resources::

   M2              150748         90312           59.91%             0 /  0 /  0
   M3              204422        105498           51.61%             0 /  0 /  0
   M4              164036         61581           37.54%             0 /  0 /  0
   M5              151840         12354            8.14%             0 /  0 /  0

Clock tree and hold
-------------------

The tree has a setup skew of 214 ps, because it balances the 20 clock gates' branches against the free flops only
coarsely. Together with the scan chains, where each QN drives the next SI with no logic between, that left 2,471
endpoints short of the 15 ps hold margin after the tree. Repair after the tree inserted 3,155 hold buffers and global
route 158 more::

   final |       0 |    3155 |            0 |    +6.1% |  15.000 |   0.000 | out_word0[21]$_DFF_P_/SI

The 3,313 hold buffers hold 241.5 um\ :sup:`2`, 6.1% of the cell area, under the 8% allowed. SLVT is 15.4% of the cells.
Most of them sit on SI pins, so a chain order that keeps each clock gate's flops together should remove many of them.
The record Tile scan chains by clock gate follows that up.

The remaining setup miss is one path class that exists only in the flow's constraints. The flow leaves ``scan_en`` free
with the 700 ps input budget, and the worst endpoint after repair is a clock gate's SE pin::

   final |       0 |      94 |       58 |      5 |     5 |    +0.2% |   -4.455 |       -4.5 |       -7.2 |      2 | gen_stage\[1\].stage.bank_gate.icg/SE

In ``func``, ``scan_en`` is held low, and in ``shift`` the clock is 10 ns, so neither sign-off mode has this path at
1,176 ps. We leave it as it is rather than add an exception for it.

The placement picture shows the three stages from the spine edge southwards, as in the trial.

.. image:: tile_place_s3.png
   :width: 400

Views for the top
-----------------

``make tile-abstract`` wrote ``pcu_tile.lef`` and ``pcu_tile_slow.lib``, ``pcu_tile_typ.lib`` and ``pcu_tile_fast.lib``
under ``build/pcu_tile/abstract/``, each corner in its own session and from the flow's constraints without the input
driver. The clock to ``xlane_out[0]`` arc starts at 129 ps at SS, 88 ps at TT and 64 ps at FF. These views rest on the
placed tile with ideal clocks, so their figures are estimates.

An early sign-off run on the placed database (``signoff run signoff/pcu_tile.toml --early``) passes lock, placement,
exceptions and constrained, and fails sdc only because the sign-off configuration does not yet give the port budgets,
the input driver and the output load under ``[[timing.port]]``.

Not checked
-----------

Nothing was detailed-routed, so there are no DRC counts, no extracted parasitics and no IR figures. Hold was repaired
with both corners loaded in one session, which sign-off does not do. Shift-mode timing was not run in the flow.
