top_route_1: the top's first detailed route, final database and GDS
===================================================================

``make top-final`` on the global route of ``top_grt_3`` (flow of d4d8155, RTL 145b1d5), 8 threads.

.. image:: top_route_1.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Detailed route
--------------

The router's first full run (stock end iteration) was stopped in its second pass, once its pace was clear::

   [INFO DRT-0199]   Number of violations = 36657.        pass 0, 26 min 15 s
       Completing 50% with 26354 violations.            pass 1, after 17 min

At about 34 minutes a pass, a clean route would not have ended inside the session's time. The make rule now takes
``TOP_DRT_END_ITERATION`` (1 by default: passes 0 and 1) and skips the antenna repair, which routes again, when the
passes are limited. This run, with passes 0 and 1, took 56 minutes::

   [INFO DRT-0199]   Number of violations = 36657.
   [INFO DRT-0199]   Number of violations = 13730.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 07:02:27, elapsed time = 00:55:57, memory = 23512.92 (MB), peak = 26502.41 (MB)

The 13,730 violations left in ``5_route_drc.rpt``, by type and layer (the first twelve)::

   Lef58EolKeepOut M4 1957, Lef58EolKeepOut M2 1848, Lef58EolKeepOut M3 1288, Metal Spacing M3 957, Short M3 885,
   Short M2 865, Short M4 741, Metal Spacing M4 634, Lef58EolKeepOut M5 555, Lef58CutSpacingTable V3 485,
   Lef58SpacingEndOfLine M2 426, Lef58CutSpacingTable V4 399

They lie on M2 to M5, in the bands, channels and spine; the routed top therefore has shorts and is not clean. Fill,
the final database, SPEF and the GDS with the tile's layout merged followed (``6_final.odb``, ``6_final.gds``,
``6_final.spef``, ``6_final.v``).

Own checks on the final database
--------------------------------

``make check-top-floorplan TOP_FLOORPLAN_DATABASE=.../6_final.odb``::

   FLOORPLAN: channels between columns (um)                11.928 to 11.976  at most 12.0
   FLOORPLAN: channels across the spine (um)               11.976 to 11.976  at most 12.0
   FLOORPLAN: utilization of the free core area (%)                19.3
   FLOORPLAN: the top meets its channel, aspect ratio and fixed block targets

``make clock-tree-top`` on the final database with its SPEF, at SS::

   CLOCK: clk registers                     6666    371.6    736.1    935.4    563.8
   CLOCK: FIFO macro clock pins               16    755.8    807.7    944.6    188.8
   CLOCK: tile clock pins                      8    441.3    519.1    638.4    197.1
   CLOCK: tile registers                   25464    536.9    726.8    855.1    318.2
   CLOCK: axi_clk registers                  101    618.9    620.8    622.2      3.2
   CLOCK: mean of the tile registers against the clk registers -9.3 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +71.6 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -115.3 ps (limit 30.0 ps)
   CLOCK: 2 failures

After the clock tree the same script had measured +7.6, +19.2 and -17.5 ps with placement parasitics
(run ``top_cts_1``); the routed tree spreads the ``clk`` registers over 564 ps.

``make flat-timing`` (both levels' final netlists and SPEF in sta), summary::

   ss     func   overall              setup      -535.8  FAIL   u_tile6/out_valid$_SDFF_PN0_/QN -> u_sout0/gen_entry[9].entry_gate/icg/ENA
   ss     func   overall              hold       -201.4  FAIL   u_vin1/write_pointer[1]$_SDFFE_PN0P_/QN -> u_vin1/gen_macro[0].ram/macro/waddr_in[1]
   ss     func   bank read            setup       718.8  pass   u_tile0/.../bank.entries[80] -> u_tile0/.../operand[48]
   ss     func   cross-lane           setup      -119.0  FAIL   u_tile0/.../bank.xlane[7] -> u_tile2/.../operand[71]
   ss     shift  overall              hold       -201.4  FAIL
   ff     func   overall              setup       -18.3  FAIL   u_issue_register/in_scalar[21] -> u_tile3/issue_word[85]
   ff     func   overall              hold       -220.3  FAIL   u_issue/issuing -> u_config/read_data[2]
   ff     func   bank read            hold         60.7  pass
   ff     func   cross-lane           hold         -6.8  FAIL   u_tile7/.../bank.xlane[5] -> u_tile6/.../operand[69]
   ff     shift  overall              hold       -200.9  FAIL
   FLAT TIMING FAIL (8 rows)

``make scan-shift-top`` on this netlist (31,960 scan flops, one DLLx1, 270 ICGx1), run again to its verdict in the
next session (``scripts/scan_shift.py --level top --seed 1`` on a copy of ``6_final.v``, 1,434 s, 1,042 s of it in
Icarus)::

   chain  0  length  1990  inverted no   random  4248  zeros  2156  ones  2156  wrong 0  four-state 358 bits, 0 wrong, 0 X  ok
   chain 11  length  2092  inverted no   random  4248  zeros  2156  ones  2156  wrong 0  four-state 256 bits, 0 wrong, 0 X  ok
   SCAN SHIFT PASS pcu: 16 chains, 31960 of 31960 scan flops, 1434 s

The other 14 chains are 1,990 to 1,992 flops long, each ok.

Sign-off, in part
-----------------

Not a whole run: the session's time allowed only ``signoff run signoff/pcu.toml --only
placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc`` and ``--only drc,lvs`` beside it. The
first ended::

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 2950 pins over; worst u_sout1/gen_entry[1].stored[15]$_DFF_P_/SE 1.13 ns (at most 0.32)
         fail capacitance/func/SS: 7 pins over; worst gen_sin[0].u_sin/gen_entry[1].stored[3]$_DFF_P_/QN 54.33 fF (at most 46.08)
   OPEN  slack        24 of 36 items passed
         fail setup/func/SS: -0.41892 ns, u_tile6/out_valid to u_sout0/gen_entry[9].entry_gate/icg/ENA; 1106 of 19527 endpoints miss
         fail hold/func/FF: -0.22034 ns, u_issue/issuing$_SDFFE_PN0P_/QN to u_config/read_data[2]$_SDFF_PP0_/D; 2123 of 19527 endpoints miss
         fail output_hold/func/FF: -0.054613 ns, u_output/vout_data[147]$_DFF_P_/QN to vout_data[147]; 235 of 898 endpoints miss
   OPEN  routing      4 of 40 items passed
         fail rules/Cut_Short/V2: 69 ... fail rules/Lef58CutSpacingTable/V3: 485 ...
   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.18734 ns (at most 0.0588); 617 of 2018 port registers over
         fail slew/func/TT: 145.51 ps (at most 60), u_passthrough/north_data[499]$_DFF_P_/CLK; 1051 of 6657 pins over
   figures: die_area_um2=94756 core_area_um2=94113 cell_area_um2=6733.3 wire_length_um=1.4692e+06 period_ns=1.176 setup_slack_ns=-0.41892 hold_slack_ns=-0.22034

Placement, macros, grid, corners, parasitics and sdc failed only on their stale pending rows (``nothing fails under
the pending row``), so every item of theirs passed, and the rows were removed. The second run's LVS traced 659 shorts
in the GDS, VDD to VSS among them::

   OPEN  lvs          6 of 7 items passed, 363 s
         fail shorts: 659 shorts: VDD to VSS to clk_balance_net_10927685 to clk_balance_net_11177710, ...

Its DRC had not ended when the session's runs ended.

What this run leaves, and the next steps
----------------------------------------

- Routing: the router needs more passes than the session had. Fewer wires in the bands and the spine (fewer repeaters
  and hold cells) would shorten each pass.
- Timing: the repair after global route was skipped (run ``top_grt_3``), so the routed top keeps the slews and
  long-net delays that it found; the estimate before global route should sit between M4/M5 and M6/M7.
- Clock: the leaf balance of ``flow/pcu/clock_balance.tcl`` was made on placement parasitics and does not hold routed
  (564 ps of spread); the balance should be made on the clock nets' global route.

Sign-off, whole
---------------

In the next session ``signoff run signoff/pcu.toml -j 6`` ran every check on the same database (2,434 s, DRC the
longest). It ended ``SIGNOFF FAIL`` with 13 checks passed::

   SIGNOFF FAIL pcu (not signed off): 13 passed; failed: gatesim, crossings, antenna, power, constrained, exceptions,
   levels; open: equiv, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, record
   figures: ... synth_cells=25936 die_area_um2=94756 core_area_um2=94113 cell_area_um2=6733.3 wire_length_um=1.4692e+06
   power_mw=170.67 period_ns=1.176 setup_slack_ns=-0.41892 hold_slack_ns=-0.22034 timed_endpoints=40850

The seven that failed did so only on their stale pending rows (``nothing fails under the pending row``): gatesim,
crossings, power (170.67 mW, the eight tiles at their own 11.1 mW each), constrained, exceptions and levels passed
every item, and antenna has nothing to judge (``the kit has no antenna rules``). Their rows were removed. mutants,
coverage, bench, design, macros, corners, parasitics, placement, grid, size, sdc and lock passed. The open items::

   OPEN  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
                      fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   OPEN  equiv        fail macros: 16 of 6664 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   OPEN  rtl          fail macros: 16 of 6664 macro inputs differ from the RTL: u_tile7/scan_in[0], ...
   OPEN  ir           fail drop/VDD: 6.6334 % (at most 1.5), 46.4 mV at u_vin0/gen_macro[3].ram/macro (6.18, 175.104)
                      fail drop/VSS: 4.3249 % (at most 1.5), 30.3 mV at u_vin1/gen_macro[3].ram/macro (18.54, 175.104)
   OPEN  drc          3 of 23 items passed (the deck ran on 194 of the die's 966 windows)
                      fail rule/M4.AUX.3: 312 of 'M4 may not bend' at (32.12, 150.12) ...
                      fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' ...
                      fail rule/M6.W.2: 663 of 'Max. vertical width of M6 : 640nm' ...
   OPEN  record       error run: runs/signoff.csv has no row for pcu: run once with --record, and commit it

Slack, clocks, electrical, routing and lvs gave the figures of the partial run above. What each open item showed:

- structure: the AXI4-Lite slave answers only OKAY or SLVERR, so bit 0 of each response is constant, and it ignores
  address bits [1:0], as the interface specification says. ``signoff/pcu.toml`` now lists them under ``[[allow]]``;
  ``--only structure`` then passed 7 of 8 items, the eighth being the stale pending row.
- equiv and rtl: the chains went through the top's flops first and then into the tile, so the stitching drove each
  tile's ``scan_in`` pins from a top flop instead of the ``scan_in`` port as in the RTL. The chains now enter the tile
  first (``flow/pcu/scan_chains.tcl``).
- ir: the FIFO macros draw 2 mW each (the specification's figure). Their current reached the M8 stripes, one of each
  net every 17.5 um, only through 0.12 um M5 straps, and the M9 stripes, 20 um apart for each net, put only VSS over
  the outer macro column and only VDD over the inner one. The grid now gives each macro its own M8 stripes every 4 um
  and puts M9 stripes of both nets over both columns (``flow/pcu/power_grid.tcl``).
- drc: the markers lie in the west band beside the inner macro column, where the router left most of its violations.
