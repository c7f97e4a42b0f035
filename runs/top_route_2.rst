top_route_2: the top with the tile-first scan chains, the FIFO macros' own supply stripes and the percentile clock balance
=========================================================================================================================

``make top-grt`` and ``make top-route`` with ``TOP_WORK=build/top_i`` (flow of b7ebfd3, RTL 145b1d5): the first routed
top's floorplan and regions, with

- the scan chains through each tile first, so that the tiles' scan inputs keep the RTL's connection, and the scan-out
  port buffers at their ports (``flow/pcu/scan_chains.tcl``);
- the FIFO macros' own M8 stripes every 4 um and M9 stripes 10 um apart for each net (``flow/pcu/power_grid.tcl``);
- the leaf balance aimed at the arrival of 99% of the flops' leaf nets (``flow/pcu/clock_balance.tcl``);
- clock nets routed on M4 to M7 (``flow/pcu/global_route.tcl``);
- region boxes on whole sites and rows.

Placement and clock tree
------------------------

::

   [INFO RSZ-0034] Found 1919 slew violations.
   [INFO RSZ-0038] Inserted 3994 buffers in 1957 nets.
   worst slack max 122.89                                      (ideal clocks, placement parasitics, SS)

   [INFO FLW-0923] clk balance: target 677.7 ps, 2 leaf nets later than it by more than 20 ps:
       clknet_leaf_16_clk_regs 750.1 ps, clknet_leaf_17_clk_regs 702.4 ps
   [INFO FLW-0922] clk balance: 1343 buffers in front of leaf nets
   [INFO FLW-0920] balance: 30 buffers at the axi_clk root, axi_clk flops 19.2 ps before the clk flops
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 5671 endpoints with hold violations.
       final |       5 |    6331 |            0 |    +1.1% |  15.000 |   0.000 | u_vin1/write_data[36]$_DFF_P_/SI

A count of the clock tree database by cell name: 1,333 balance buffers, 1,193 tree buffers, 6,326 hold cells and
3,376 repair buffers (1,745, 1,186, 6,819 and 3,319 in ``top_grt_3``).

Global route
------------

Overflowed gcells at iterations 5, 10, 15 and 20: 4,908, 968, 128 and 2 (``top_grt_3``: 4,738, 809, 127 and 8). No
overflow after iteration 21, in 45 minutes. The final report gives M2 to M7 at 33.8, 32.1, 33.7, 26.5, 22.5 and 29.5%
of their resources and 1,621,337 um of wire.

With the global route's parasitics (``5_1_grt_report.log``, written by ``flow/pcu/report_grt.tcl``)::

   worst slack max -290.6       (top_grt_3: -391.2)
   worst slack min -220.2       (top_grt_3: -212.3)
   pins over the transition or load limit: 4745 (5_1_grt_violators.rpt)      (top_grt_3: 4865)
   clk registers                  6556  min   671.4  mean   789.6  max   950.3
   tile clock pins + insertion       8  min   703.4  mean   788.6  max   903.1
   axi_clk registers               100  min   673.5  mean   675.7  max   679.2
   FIFO macro clock pins            16  min   799.0  mean   880.2  max  1022.7

The worst setup path runs from ``u_tile0/out_valid`` through a hold cell and three repeaters to the ``u_sout1`` entry
clock gates, whose enable an AND4x1 drives at 387 ps of transition into 34.6 fF.

Detailed route
--------------

``make top-route TOP_DRT_END_ITERATION=2`` (passes 0 to 2, 12 threads, 55:48 in all, peak 28.5 GB)::

   [INFO DRT-0199]   Number of violations = 34074.        pass 0
   [INFO DRT-0199]   Number of violations = 12567.        pass 1
   [INFO DRT-0199]   Number of violations = 12238.        pass 2

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    815     49    775     15    656     15    158      4    113      4     10
   eolKeepOut           0   1719      0   1132      0   1773      0    515      0    123      0     15

Of the 10,168 markers in ``5_route_drc.rpt``, about 7,600 lie in the 20 um beside the inner macro column (x = 20 to
40 um), as in ``top_route_1``; the spine and the channels are nearly clean. Pass 2 removed only 329 violations, so
more passes alone will not clear the west band.

.. image:: top_route_2.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Own checks on the final database
--------------------------------

``make check-top-floorplan`` on ``6_final.odb``::

   FLOORPLAN: channels between columns (um)                11.928 to 11.976  at most 12.0
   FLOORPLAN: standard cell area, 50099 cells (um2)              6902.8
   FLOORPLAN: utilization of the free core area (%)                19.0
   FLOORPLAN: the top meets its channel, aspect ratio and fixed block targets

``make clock-tree-top`` with the final SPEF, at SS::

   CLOCK: clk registers                     6667    373.7    705.8    869.4    495.7
   CLOCK: FIFO macro clock pins               16    728.2    804.0    917.0    188.8
   CLOCK: tile clock pins                      8    426.9    519.6    641.6    214.6
   CLOCK: tile registers                   25464    509.4    723.6    858.2    348.8
   CLOCK: axi_clk registers                  100    599.3    603.0    606.0      6.6
   CLOCK: mean of the tile registers against the clk registers +17.8 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +98.2 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -102.8 ps (limit 30.0 ps)
   CLOCK: 2 failures

(``top_route_1``: tiles -9.3 ps, macros +71.6 ps, axi_clk -115.3 ps, clk registers 371.6 to 935.4 ps.)

``make scan-shift-top`` on the final netlist (31,960 scan flops, one DLLx1, 270 ICGx1; 1,381 s, 1,030 s of it in
Icarus)::

   chain  0  length  1990  inverted no   random  4246  zeros  2155  ones  2155  wrong 0  four-state 357 bits, 0 wrong, 0 X  ok
   chain 10  length  2091  inverted yes  random  4246  zeros  2155  ones  2155  wrong 0  four-state 256 bits, 0 wrong, 0 X  ok
   SCAN SHIFT PASS pcu: 16 chains, 31960 of 31960 scan flops, 1381 s

The other 14 chains are 1,990 to 1,992 flops long, each ok. Chain 10 carries the 100 ``axi_clk`` flops at its end.

``make flat-timing`` (both levels' final netlists and SPEF in sta), summary::

   ss     func   overall              setup      -515.7  FAIL   u_tile6/out_valid -> u_sout1/gen_entry[5].entry_gate/icg/ENA
   ss     func   overall              hold       -246.8  FAIL   u_vin0/write_pointer[5] -> u_vin0/gen_macro[2].ram/macro/waddr_in[5]
   ss     func   bank read            setup       718.8  pass
   ss     func   cross-lane           setup      -110.3  FAIL   u_tile1/.../bank.xlane[3] -> u_tile3/.../operand[67]
   ss     shift  overall              hold       -246.8  FAIL
   ff     func   overall              setup        52.5  pass
   ff     func   overall              hold       -234.1  FAIL
   ff     func   bank read            hold         60.8  pass
   ff     func   cross-lane           hold        -16.3  FAIL   u_tile7/.../bank.xlane[25] -> u_tile6/.../operand[89]
   ff     shift  overall              hold       -234.1  FAIL
   FLAT TIMING FAIL (7 rows)

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 9 --record --out build/signoff/pcu_whole2`` (1,478 s for DRC, the longest check)::

   SIGNOFF FAIL pcu (not signed off): 20 passed; failed: equiv, rtl, record; open: routing, ir, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=6652.9 wire_length_um=1.4645e+06 power_mw=170.25 period_ns=1.176
   setup_slack_ns=-0.39967 hold_slack_ns=-0.2468 timed_endpoints=40850 exceptions=2 excepted_endpoints=0

equiv, rtl and record failed only on their stale pending rows (``nothing fails under the pending row``): with the
chains entering each tile first, every tile input matches the synthesised netlist and the RTL, and the run wrote its
17 figures to ``runs/signoff.csv``. The rows were removed. A first start of this run stopped equiv and rtl on an
``[[inserted]]`` entry that named the tiles' scan input pins, which match no port; the entry was removed and the run
made again. The open items::

   OPEN  ir           fail drop/VSS: 1.5301 % (at most 1.5), 10.7 mV at delaybuf_25_clk (25.65, 127.98)
   OPEN  slack        fail setup/func/SS: -0.39967 ns, u_tile6/out_valid to u_sout1/gen_entry[5].entry_gate/icg/ENA;
                      1412 of 19527 endpoints miss
                      fail output_setup/func/SS: -0.057978 ns, gen_sin[2].u_sin/gen_entry[2].stored[17]$_DFF_P_/QN to
                      scan_out[14]
                      fail hold/func/FF: -0.23408 ns, u_vin0/write_pointer[5]$_SDFFE_PN0P_/QN to
                      u_vin0/gen_macro[2].ram/macro/waddr_in[5]; 1810 of 19527 endpoints miss
                      fail output_hold/func/FF: -0.0643 ns, u_axi_slave/write_strobe[3]$_DFFE_PP_/QN to scan_out[10]
   OPEN  clocks       fail port_skew/func/SS/clk: 0.15675 ns (at most 0.0588); 349 of 2019 port registers over
                      fail slew/func/TT: 194.58 ps (at most 60), u_passthrough/pt_out_data[507]$_DFF_P_/CLK;
                      943 of 6657 pins over
   OPEN  electrical   fail slew/func/SS: 2863 pins over; worst u_sout1/gen_entry[6].stored[8]$_DFF_P_/SE 1.065 ns
                      fail capacitance/func/SS: 18 pins over; worst u_sout1/gen_entry[7].stored[8]$_DFF_P_/QN 55.16 fF
   OPEN  lvs          fail shorts: 585 shorts: VDD to VSS to cfg_data[20] to clk_balance_net_11357786, ...
   OPEN  drc          3 of 20 items passed (the deck ran on 194 of the die's 966 windows)
                      fail rule/M6.W.2: 726 of 'Max. vertical width of M6 : 640nm' at (32.36, 156.65) ...
                      fail rule/M4.S.2: 562 of 'Min. horizontal spacing between M4 : 40nm' at (36.95, 157.50) ...
   OPEN  routing      4 of 40 items passed; fail rules/Lef58EolKeepOut/M4: 1786 ...

Against ``top_route_1``: the IR drop at the FIFO macros is gone (6.63% and 4.32% before; the worst VSS point is now a
clock buffer beside the inner column), setup -399.7 ps against -418.9 ps, hold -234.1 ps at FF against -220.3 ps,
2,863 slow pins against 2,950, port skew 156.8 ps against 187.3 ps, but the clock slew at TT is 194.6 ps against
145.5 ps. Two scan outputs miss their functional-mode port budgets (output setup -58.0 ps at ``scan_out[14]``, output
hold -64.3 ps at ``scan_out[10]``); their chains now end on the top's flops, through the long net to the port buffer.

What this run leaves
--------------------

- The west band beside the macro columns holds most of the router's violations, the DRC markers and the LVS shorts,
  with the same floorplan as ``top_route_1``. More router passes do not clear it (pass 2 removed 329 of 12,567). The
  band's logic needs more room or fewer cells there; the two region trials below show what moving the scalar FIFOs out
  costs.
- Timing and transitions: no repair runs after global route or on the routed database, so the routed slews and the
  long nets that the estimate missed stay. The routed clock tree still spreads the clk registers over 496 ps.
Trials before this run
----------------------

Two placements with the scalar FIFOs outside the band beside the macro columns were run from the flow of 353f9fe and
303915f (RTL 145b1d5), each with the scalar output buffers back in the east band, the wire estimate on M6 and M7 and
the tree builder's default clusters.

FIFOs 0 and 1 above the macro columns, 2 and 3 below them (``build/top_g``, first attempt). The leaf balance found its
latest leaf net at 866.7 ps, against 693.1 ps in ``top_cts_3``, and needed eleven rounds::

   [INFO FLW-0921] clk balance: round 0, 553 leaf nets 20 ps or more before 866.7 ps
   [INFO FLW-0922] clk balance: 3963 buffers in front of leaf nets

The run was stopped in its clock tree step, before the database was written, so the late leaf net was not named.

All four scalar FIFOs below the macro columns, with all four scalar ports moved there (``build/top_g``). The leaf
balance still found its latest leaf at 795.1 ps and added 3,972 buffers. A count of the clock tree database by the
drivers of the sinks' nets found the one leaf net without a balance buffer, ``clkbuf_leaf_21_clk_regs``, driving five
flops from the north band (``u_passthrough/north_valid`` at x = 350 um, y = 217 um) to the east band
(``u_sout1/read_pointer[0]`` at 403, 197): it spans the corner of the tile array. The clock tree database held 3,948
balance buffers, 7,360 hold cells and 3,362 repair buffers (1,745, 6,819 and 3,319 in ``top_grt_3``).

The centres of the south band's units by their cells' positions, after placement::

   unit               cells   first routed top     this trial
   u_counter_chain     5046   x 111.8, y 31.1      x 60.8, y 25.9
   u_config            1783   x 139.5, y 30.7      x 76.3, y 26.8
   u_issue              274   x 159.6, y 42.1      x 92.7, y 39.7
   gen_sin             3642   x  28.1, y 121.8     x 25.6, y 52.8

Global route's fifth iteration listed 10,000 horizontal and 10,000 vertical overflowed gcells (4,738 in all in
``top_grt_3``), with the counter chain's nets named 101,869 times, the scalar output buffers' 95,656 times and the
configuration's 27,065 times, in the south band's west end (x = 40 to 80 um, y = 0 to 80 um) and along the east band.
The run was stopped.

The same placement's clock tree was then built again with the balance target at the arrival below which 99% of the
flops' leaf nets lie (``build/top_h``)::

   [INFO FLW-0923] clk balance: target 721.4 ps, 2 leaf nets later than it by more than 20 ps:
       clknet_leaf_21_clk_regs 795.1 ps, clknet_leaf_22_clk_regs 746.2 ps
   [INFO FLW-0922] clk balance: 2365 buffers in front of leaf nets

It was stopped in global route once the placement was known to overflow. This run returns to the first routed top's
regions and pins, and keeps the chain order, the scan-out port buffers, the power grid and the percentile target.

The first routed top's clock wires
----------------------------------

The clock tree is built and balanced with the clock wire estimate on M5 (19 ohm/um), and ``flow/pcu/config.mk`` set
``MIN_CLK_ROUTING_LAYER = M4``. A search of the flow's scripts finds no reader of that variable, and a count of the
routed segments in ``top_route_1``'s ``6_final.def`` by layer (nets with ``USE CLOCK``, 2,709 of them) gives::

   M2 5805 um   M3 8184 um   M4 6237 um   M5 6893 um   M6 1722 um   M7 3309 um

so 14.0 of the 32.2 mm of clock wire lay on M2 and M3 (46 and 36 ohm/um), 2.1 mm of it in segments longer than 5 um
(the rest lies in shorter pieces). With the flow's SPEF of that run at SS the
``clk`` registers arrived between 630.2 ps (``u_counter_chain/value[140]``) and 1,001.7 ps
(``gen_sin[3].u_sin/gen_entry[5].stored[23]``). On the late one's clock path three BUFx24 stages take 132.5, 142.7
and 207.4 ps each, the wire into the stage included (the report hides input pins), where the other BUFx24 stages take
30 to 90 ps::

   2   12.4   28.1  132.5  932.2 v clkbuf_1_0_1_clk/Y (BUFx24_ASAP7_75t_L)
   7   69.7   32.3  142.7 1263.4 v delaybuf_59_clk/Y (BUFx24_ASAP7_75t_L)
   5   22.1   39.2  207.4 1470.8 v clkbuf_leaf_4_clk/Y (BUFx24_ASAP7_75t_L)

The global route now keeps clock nets on M4 to M7 (``set_routing_layers -clock M4-M7`` in
``flow/pcu/global_route.tcl``). In this run's ``6_final.def`` the clock nets (2,303) have 13.5 of 31.9 mm on M2 and M3,
1.7 mm of it in segments longer than 5 um, so the setting changed little, and the long stages above are not explained
by the lower layers.
