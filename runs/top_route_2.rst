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
