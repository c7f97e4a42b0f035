Tile route trial and first whole sign-off run
=============================================

We took the S = 3 tile from its clock tree through detailed routing, fill and GDS in a scratch variant (``route1``),
copied from the base variant's clock-tree database of the flow at commit 6241f7e (chains in plain location order, 3,313
hold buffers). It ran ``do-route do-finish do-gds`` of the stock flow on six threads, and the detailed router needed
about 30 minutes::

   [INFO DRT-0199]   Number of violations = 2483.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Then we ran the whole sign-off on it, from a scratch copy of ``signoff/pcu_tile.toml`` whose files point at ``route1``
and whose power sources are the top floorplan's via landings of that time. 24 checks passed, among them slack, clocks,
equivalence, rtl, gatesim, mutants, coverage, routing, drc and lvs::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst place5777/A 0.3501 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.62071 % (at most 0.5), 4.34 mV at clkbuf_leaf_15_gen_stage[1].stage.fu.clk (76.842, 45.63)
           fail drop/VSS: 0.68057 % (at most 0.5), 4.76 mV at clkbuf_leaf_15_gen_stage[1].stage.fu.clk (76.842, 45.9)
   ERROR record       runs/signoff.csv has no row for pcu_tile
   figures: setup_slack_ns=0.000547 hold_slack_ns=0.010336 cell_area_um2=3970.4 power_mw=11.258

.. image:: tile_route_trial.png
   :width: 400

Diagnosis and fixes
-------------------

The 13 slow transitions are on placement repair buffers of long nets, which repair had sized to just meet the
Liberty limit of 320 ps with estimated wires. Extracted, they came out up to 30 ps over. The tile's flow now repairs
with a 20% slew margin (``SLEW_MARGIN``).

The worst drop sits at x = 76.8 um, near the tile's east edge. The feed points came from a top floorplan built on the
75.24 um trial view, so the strap nearest the east edge of the 78.84 um tile had no landing. The sources must be written
again from a top floorplan on the final tile view.

``record`` needs a run with ``--record``, which is made on the signed-off candidate only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (tile_grt_s3)
     - Routed, sign-off
   * - Setup WNS, SS
     - -8.2 ps (flow constraints)
     - +0.5 ps
   * - Hold WNS, FF
     - 14.9 ps (flow)
     - +10.3 ps
   * - Cell area
     - 4,000 um\ :sup:`2`
     - 3,970 um\ :sup:`2`
   * - Router violations
     -
     - 0
   * - Power (workload, TT)
     -
     - 11.26 mW

Not run here: the shift-mode scan simulation and flat timing with the top, which are own scripts still to be written.
