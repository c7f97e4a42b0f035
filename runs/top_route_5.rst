top_route_5: seven rows of cuts in the grid's stacks and a strap pair at the strip's row ends; IR passes
=========================================================================================================

``make TOP_WORK=build/top_n top-final`` on the flow of 4ced16c (RTL 145b1d5, the tile of ``tile_route_2``) ran the
top from synthesis through detailed route. Two changes to the top grid (``flow/pcu/power_grid.tcl``) follow the IR
drop of ``top_route_4``, where the sign-off read 2.30% on VDD and 1.94% on VSS against 1.5%:

- the top grid's own stacks from M5 to M8, in the bands and channels, have up to seven rows of cuts instead of three.
  The stacks over the tiles and the FIFO macros keep three;
- a VDD and VSS M5 pair stands just inside the west end of the rows east of the macro columns (x = 32.97 and
  33.24 um). The nearest pair of the regular pattern lies in the inner column's halo, where it meets no rail.

The changes were judged on ``top_route_4``'s routed database before the run, with its grid taken up and drawn again
and a static drop from the flow's solver (Flensburg-PCU floorplan, Top power grid): worst VDD 12.8 to 6.9 mV, worst VSS
10.9 to 6.1 mV on that measure.

At that commit the ECO stage stood between detailed route and filler. It did not end (see below), so the filler and
the final stage of this run were made from the same routed database by the flow's own steps, in ``build/top_n0``
(``do-5_3_fillcell do-5_route do-5_route.sdc``, then ``do-finish`` and ``do-gds``). Those are the steps that ``make
top-final`` now runs by default (``TOP_ECO=0``, 1781e50).

Floorplan, placement and clock tree
-----------------------------------

The M6 pads of the new stacks are 0.522 um tall (1,365 seven-row stacks in the floorplan database; the 1,560 stacks
over the tiles and macros keep 0.21 um), under the kit's 0.64 um. The tile's landing points are the committed ones,
byte for byte. Placement and the clock tree gave the figures of ``top_route_4``::

   [INFO FLW-0923] clk balance: target 658.0 ps, 1 leaf nets later than it by more than 20 ps: net6640 704.8 ps
   [INFO FLW-0922] clk balance: 1626 buffers in front of leaf nets
   [INFO FLW-0920] balance: 29 buffers at the axi_clk root, axi_clk flops 17.6 ps before the clk flops

Global route
------------

No overflow after 18 extra rounds, in 25:04. With its parasitics (``5_1_grt_report.log``)::

   worst slack max -217.0       (top_route_4: -224.5)
   worst slack min -77.6        (top_route_4: -105.2)
   pins over the transition or load limit: 4040      (top_route_4: 3990)
   clk registers                  6556  min   684.6  mean   769.4  max   919.0
   tile clock pins + insertion       8  min   711.2  mean   808.4  max   901.7
   axi_clk registers               100  min   652.7  mean   654.8  max   657.6
   FIFO macro clock pins            16  min   752.8  mean   793.6  max   820.2

Detailed route
--------------

12 threads, 52:05, peak 26.2 GB. Violations after each pass: 21,773, 4,131, 3,286, 244, 23, 1, 1, 0.

.. image:: top_route_5.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``: tiles light grey, FIFO macros dark grey, flops dark
blue, clock gates red, buffers and inverters green, hold cells orange, other logic light blue.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 8 --record --out build/signoff/pcu_route5_noeco``::

   SIGNOFF FAIL pcu (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

IR failed only on its pending row (``nothing fails under the pending row pcu:ir: remove the row``). The row was
removed, and ``signoff run signoff/pcu.toml --only ir --out build/signoff/pcu_route5_ir`` passed (2 of 2 items)::

   VDD  Worstcase IR drop: 8.87e-03 V   Percentage drop: 1.27 %     (top_route_4: 2.30 %)
   VSS  Worstcase IR drop: 7.80e-03 V   Percentage drop: 1.11 %     (top_route_4: 1.94 %)

The worst points are now the FIFO macros, ``u_vin1/gen_macro[0]`` on VDD and ``u_vin0/gen_macro[2]`` on VSS (read from
the run's voltage files); the clock buffers at the strip's row ends no longer lead.

Routing, DRC and LVS pass again (0 router violations, 0 DRC markers). What stays open:

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_5
     - top_route_4
   * - Setup at SS
     - -290.0 ps, ``gen_sin[0].u_sin/fill_counter/nonzero`` to ``u_counter_chain/last[3]``, 860 endpoints
     - -257.4 ps, 676 endpoints
   * - Hold at FF
     - -98.6 ps, ``vin1_valid`` to ``u_vin1/write_valid``, 1,006 endpoints
     - -126.0 ps, 1,001 endpoints
   * - Hold at SS
     - -90.0 ps, ``scan_in[12]`` to ``u_tile6/scan_in[0]``
     - -94.9 ps
   * - Output hold
     - -46.7 ps at ``scan_out[10]`` (FF)
     - -41.4 ps
   * - Port skew, clk
     - 144.1 ps at SS (17 of 2,020 port registers), 131.6 TT, 129.4 FF; limit 58.8
     - 72.4, 67.0, 65.2 ps
   * - Clock slew at TT
     - 119.8 ps, 105 of 6,657 pins; limit 60
     - 128.8 ps, 109 pins
   * - Slew at SS
     - 2,353 pins, worst 925 ps at ``u_issue_register/_2291_/Y``
     - 2,412 pins
   * - Load
     - 16 pins, worst 61.4 fF (FF) at ``u_sout1/_5859_/Y``; limit 46.08
     - 12 pins
   * - Power
     - 169.16 mW
     - 169.20 mW

Placement and the clock tree repeat the figures of ``top_route_4``. The port skew doubled on 17 registers, the latest
``u_vin1/read_pointer[2]`` at 815.9 ps against a mean of 671.8 ps. Its clock path was traced net by net in both routed
databases (``report_wire_length -detailed_route``): the cells are the same, the leaf and balance nets route within 0.3 um
of each other and the net into the leaf buffer within 3.3 um, but two upper nets of the tree in the spine took long
detours in this run::

   net                       driver at (um)       top_route_4    top_route_5
   clknet_0_clk_regs         (219.3, 109.6)        95.6 um        205.2 um
   clknet_2_1_0_clk_regs     (126.4, 127.2)        90.9 um        334.2 um

This is the cause recorded for ``top_route_3`` (run ``top_route_3``): the routers detour long tree nets out of
the crowded spine, and which ones differs from run to run. The tree's nets are not routed first or with a rule of
their own yet. The other differences in timing were not traced.

Own checks
----------

- ``make check-top-floorplan`` passes: channels 11.928 to 11.976 um, 19.5% of the free area.
- ``make clock-tree-top`` fails at SS: tiles +48.2 ps, FIFO macros +37.6 ps, axi_clk -83.4 ps against the clk
  registers (limit 30; ``top_route_4``: +58.6, +60.1, -79.2). The clk registers and clock gates spread from 416.2 to
  816.1 ps.
- ``make flat-timing`` fails 6 rows: setup -368.8 ps (SS), hold -50.5 ps (SS) and -104.5 ps (FF), cross-lane setup
  -239.4 ps (SS, ``top_route_4``: -289.9), shift-mode hold -38.3 ps (SS) and -81.9 ps (FF). Cross-lane hold +46.8 ps
  (FF) and the bank read (+718.8 ps setup, +60.8 ps hold) pass.
- ``make exit-criteria`` fails 1 row, cross-lane setup -239.4 ps at SS; the other rows pass (hold-buffer share 4.78%).
- ``make scan-shift-top`` passes: 16 chains, 31,960 of 31,960 scan flops, 1,131 s.
- ``make flat-ir`` first stopped on the top's floorplan: the FIFO macros' own M8 stripes lie in the tile rows' y range,
  west of every tile, and the check took them for stripes that fail to cross the tile. With shapes that miss the tile
  skipped, it passes: 0.469% on VDD and 0.437% on VSS flat under this run's grid (2% shared limit).
- ``make handoff HANDOFF_RUN=top_route_5`` wrote and read back the 18 views of both levels.

The ECO stage, tried on two routed tops
---------------------------------------

``flow/pcu/eco.tcl`` repairs the routed top with its extracted parasitics and routes the changed nets again. It ran on
the routed database of ``top_route_4`` (``build/top_m``) and, inside this run, on that of ``top_route_5``. The repair
itself works::

                                    top_route_4 (build/top_m)      top_route_5 (build/top_n)
   before, routed parasitics        setup -257.4   hold -126.7     setup -290.0   hold -97.5
   slew repair                      967 buffers in 1,278 nets      947 buffers in 1,257 nets
   after, new nets estimated        setup +2.5     hold -7.5       setup +0.1     hold -7.1

The hold repair leaves about 7 ps (``RSZ-0064``). What follows the repair did not work:

- Incremental global route. Loaded from a routed database, the global router holds no route, and its incremental mode
  then routed every net of the top again once the repair had added one. ``read_guides`` of the stage's
  ``route.guide`` before ``global_route -start_incremental`` cures that: a probe that moved 259 cells of the routed
  top rerouted 41 nets in about a second.
- Legalization. With every unchanged cell locked, a resized flop of ``u_sout1`` found no site (``DPL-0017``); the
  platform's cells carry no footprint, so ``-match_cell_footprint`` did not keep its size. With the cells within
  3 um of each of the 144 resized cells left free, an unchanged flop of ``u_output`` beside them found none either.
  ``detailed_placement -incremental`` succeeds, but on ``top_route_4`` it moved 11,904 cells of the routed top, 3,067
  of them more than 30 um, and the half-perimeter wire length grew 16% (17% on ``top_route_5``). On ``top_route_4``
  the repair added 3,955 cells, 2,977 of them hold cells, and 880 stood over a tile or macro; 169 of the new cells
  that moved more than 30 um ended in the east band.
- The incremental global route of the touched nets (20,428 on ``top_route_4``, 21,262 on ``top_route_5``) was still
  in its maze rounds (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, read by a debugger)
  after about 80 minutes on ``top_route_4`` and 70 minutes on ``top_route_5``, with five rounds against congestion
  allowed, when each was stopped.

So the stage stays behind ``TOP_ECO=1`` and off by default. The cause is the disturbance: the east band has no room
for about a thousand new cells without pushing its own cells tens of microns, and the bands' routes then have to be
found again.

Repair after global route, tried at global route
------------------------------------------------

``flow/pcu/grt_repair.tcl`` (now behind ``TOP_GRT_REPAIR=1``) repairs with the global route's parasitics, legalizes
incrementally and routes the whole top again. It ran in ``build/top_p`` on this run's flow, rebuilt from the
floorplan at 12 threads (its clock tree step placed 6,689 hold cells against 6,687 in ``build/top_n``; the difference
was not traced), with ``make TOP_WORK=build/top_p TOP_CORES=12 top-grt`` at 371c65c, where the repair ran unconditionally::

   first global route           0 overflow, 26:12
   before the repair            setup -268.7 ps, hold -88.0 ps, 4,087 pins over the transition or load limit
   repair_design                2,412 buffers in 1,213 nets, 11 min
   setup repair                 -10.6 ps left (RSZ-0062), 24 s
   hold repair                  178 hold cells, hold +15.0 ps, 32 min
   incremental legalization     HPWL +1%, largest move 80.8 um
   new global route             0 overflow, 21:05 (20 extra rounds)
   after (5_1_grt_report.log)   setup -133.6 ps, hold -15.7 ps, TNS -4,976.9 ps, 505 pins over the limits

   clk registers                  6556  min   667.5  mean   729.5  max   794.8
   tile clock pins + insertion       8  min   684.0  mean   717.6  max   760.2
   axi_clk registers               100  min   657.5  mean   659.5  max   662.5
   FIFO macro clock pins            16  min   712.6  mean   739.5  max   760.6

Against this run's global route (setup -217.0 ps, hold -77.6 ps, 4,040 pins) the repair leaves about a third of the
setup miss, a fifth of the hold miss and an eighth of the pins. The second route takes back most of the repair's
setup gain (-10.6 to -133.6 ps), since every net, the clock tree's among them, is routed anew. The hold repair is the
slow step: after each hold cell the resizer updates the global route's parasitics through an incremental route of the
changed nets (``EstimateParasitics::updateParasitics`` under ``RepairHold::makeHoldDelay``, read by a debugger). 
The flow's own steps then routed, filled and finished ``build/top_p`` (``do-5_2_route`` at 12 threads with the route
stage's settings, ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``): the router went 22,658, 4,706,
3,522, 153, 8, 0 in six passes, 55:48, peak 26.6 GB. ``signoff run signoff/pcu.toml --only slack,electrical,clocks
--out build/signoff/pcu_top_p_partial`` on it, against ``top_route_5``::

   setup at SS        -226.0 ps, u_issue_register/in_scalar[27] to u_tile3/in_scalar[27], 183 endpoints   (-290.0, 860)
   hold at FF         -23.6 ps, u_passthrough/south_credit to pt_in_credit, 67 endpoints                  (-98.6, 1,006)
   hold at SS         passes                                                                               (-90.0)
   port skew, clk     60.9 ps at SS (1 of 2,020 registers), 59.3 TT, 63.2 FF; limit 58.8                   (144.1)
   clock slew at TT   128.2 ps, 107 pins                                                                   (119.8)
   slew at SS         530 pins, worst 740 ps at u_sout1 scan enables                                       (2,353)
   load               3 pins (hold cells)                                                                  (16)

Only these three checks ran on it; DRC, LVS, IR and the rest were not run, and the switch stays off until a whole
sign-off of such a run.
