Tile at S = 3 routed, and its whole sign-off run
================================================

``make tile-final`` took the tile from synthesis to GDS with the flow at commit e630ac6 (chains ordered by clock
gate, no slew margin), on the RTL of commit 9be0e22. The detailed router converged in six iterations::

   [INFO DRT-0199]   Number of violations = 12292.
   [INFO DRT-0199]   Number of violations = 2038.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.

``make tile-abstract TILE_ABSTRACT_STAGE=6_final`` wrote the views from the routed tile with extracted parasitics, and
``make top-floorplan`` on those views wrote the via stack landings that feed the tile's IR run
(``signoff/pcu_tile_power_sources.toml``, checked against the rebuilt copy by ``rebuilt``). Then the whole sign-off run::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 58 pins over; worst place5850/A 0.3421 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.68214 % (at most 0.5), 4.77 mV at clkbuf_leaf_15_gen_stage[1].stage.fu.clk (76.68, 45.9)
   OPEN  record       runs/signoff.csv has no row for pcu_tile
   figures: setup_slack_ns=0.003352 hold_slack_ns=0.011809 cell_area_um2=3899.3 power_mw=11.146
   SIGNOFF OPEN pcu_tile (not signed off): 25 passed; open: ir, electrical, record

``make tile-cells`` on the routed database::

   CELLS: hold buffers 2348 cells, 171.2 um2, 4.36% of cell area (limit under 8.0%)
   CELLS: SLVT 4811 of 30133 logic, flop, clock and hold cells, 15.97% (limit 35.0%)
   CELLS: core area 5879.8 um2, utilization 66.8%

.. image:: tile_route_s3.png
   :width: 400

What is left
------------

With feed points from the final top floorplan, VDD now passes, but VSS still reads 0.68%. The worst point is at
x = 76.7 um, and the VSS landings stop at the strap at x = 72.48 um, so the east-most VSS strap gets no via stack from
the top's grid. Either the top's grid must reach that strap or the tile's strap offset must move it under a landing.

The slow transitions are now 58 pins at SS, against 13 in the route trial, all on placement repair buffers of long nets.
They need a scripted ECO on the routed database, since a slew margin in repair congested global route
(``tile_slew_margin.rst``). The last flop of scan chain 0 drives ``scan_out[0]`` directly, so the chain stitching must
end on a buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route trial
     - This run
   * - Setup slack, sign-off
     - +0.5 ps
     - +3.4 ps
   * - Hold slack, sign-off
     - +10.3 ps
     - +11.8 ps
   * - Hold buffers
     - 6.04%
     - 4.36%
   * - Slow transitions at SS
     - 13 pins
     - 58 pins
   * - IR drop, VDD and VSS
     - 0.62% and 0.68%
     - pass and 0.68%
   * - Power (workload)
     - 11.26 mW
     - 11.15 mW
