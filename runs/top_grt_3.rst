top_grt_3: the top's repeaters out of the channel mouths, and a converged global route
======================================================================================

Placement, clock trees and global route of the top again (``make top-grt``, flow of 90b322a, RTL 145b1d5), after one
change: the estimate of signal wires before global route.

Diagnosis
---------

The flow's own global route of ``top_cts_1`` (run ``top_grt_2``) had 983 overflowed gcells at iteration 15,
read from the router's own report (``congestion-15.rpt``). 358 of them were vertical and lay in three patches
15 um wide, one at each channel mouth below the north band (y = 210.9 to 213.8 um; x = 124.8 to 139.7, 215.5 to 231.4
and 304.4 to 323.8 um). Their nets were the pass-through's (1,864 mentions), repeater nets (4,581) and
``lane_word0/1`` (753). The remaining horizontal overflow lay in the spine and over tile row 1 near the spine.

A count of the clock tree database by cell name and place found 5,223 repeaters that the placement's
``repair_design`` names ``wire``: 2,824 in the channels, 2,399 in the spine and 326 elsewhere, and 527 ``load_slew``
buffers. Each of the 514 pass-through wires had two BUFx12f, one at the top of a channel and one in the spine. With the
platform's signal wire estimate (32 ohm/um and 0.173 fF/um, the lower layers), a BUFx12f drives 173 um at the
320 ps limit (``rsz::find_max_wire_length``), so every net that crosses the array was cut into pieces. The repeaters
can stand only in the channels and the spine, and their wires gathered at the three channel mouths.

Fix
---

Every long net of the top runs over the tiles, where only M6 and M7 are free, so the flow now estimates signal wires
with M6's resistance and capacitance for horizontal wire and M7's for vertical (``set_wire_rc -signal -layers {M6
M7}`` in ``flow/pcu/layer_rc.tcl``). A BUFx12f then drives 301 um. Global route and everything after it use each
net's own layers.

Results
-------

Placement::

   [INFO RSZ-0034] Found 1918 slew violations.
   [INFO RSZ-0038] Inserted 3936 buffers in 1956 nets.        (top_place_5: 6230 buffers in 2402 nets)

   === Overall
   slack 72.3 ps, arrival 1046.2 ps                            (ideal clocks, placement parasitics, SS)

The pass-through wires now take one BUFx12f each, in the spine under their own column; 3,031 ``wire`` repeaters
remain in the channels and the spine. Of the placement's ``wire`` and ``load_slew`` buffers there, 1,411 serve the
cross-lane links and 905 the issue word in the spine.

Clock trees (``flow/pcu/clock.tcl``)::

   [INFO FLW-0922] clk balance: 1752 buffers in front of leaf nets
   [INFO FLW-0920] balance: 31 buffers at the axi_clk root, axi_clk flops 13.0 ps before the clk flops
   repair_timing: setup WNS -26.6 ps before, +6.0 ps after (2 endpoints, counter chain)
   [INFO RSZ-0046] Found 5919 endpoints with hold violations.
       final |       1 |    6820 |            0 |    +1.2% |  15.001 |   0.000 | u_sout1/gen_entry[15].stored[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6820 hold buffers.

The worst hold endpoints before repair were the pass-through's stage 1 registers behind the ``pt_in_data`` ports,
-111 ps at FF. All 6,820 hold cells are HB4xp67 but one. The clock tree database of ``top_cts_1`` that this run
replaced held 6,730 hold cells by a count of its cells, where its repair log line had reported 4,211; the difference
was not traced.

Global route, overflowed gcells by the router's reports at every fifth iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``top_grt_2`` (flow's run)
     - This run
     - Trial, adjustments 0.15 and 0.05
   * - 5
     - 5,616
     - 4,738
     - 3,794
   * - 10
     - 1,426
     - 809
     - 640
   * - 15
     - 983
     - 127
     - 52
   * - 20
     - not reached
     - 8
     - stopped

This run ended with no overflow in iteration 22, after 41 minutes of routing::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1188111        405256           34.11%             0 /  0 /  0
   M3             1484224        479454           32.30%             0 /  0 /  0
   M4             1147830        390622           34.03%             0 /  0 /  0
   M5             1103909        289981           26.27%             0 /  0 /  0
   M6             1527515        341003           22.32%             0 /  0 /  0
   M7             2287275        677407           29.62%             0 /  0 /  0
   Total          8738864       2583723           29.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1629253 um

The trial with the layer adjustments lowered to 0.15 on M2 to M5 and 0.05 on M6 and M7, run beside it on the same
database, overflowed less at each step, and was stopped once this run had converged. The flow keeps 0.25 and 0.1.

Repair after global route
-------------------------

The flow's own step after global route then repaired slew and load with the routed parasitics::

       final |     +1.5% |      79 |    2949 |          1613 |         0
   [INFO RSZ-0034] Found 1615 slew violations.
   [INFO RSZ-0038] Inserted 2949 buffers in 1613 nets.
   Took 2866 seconds: repair_design -verbose

   max displacement          136.0 u
   original HPWL         1198608.5 u
   legalized HPWL        1631923.2 u
   delta HPWL                   36 %

The new buffers stood on the routes over the tiles, and legalization moved them up to 136 um into the channels and
bands, which added 36% to the wire length. Its incremental global route had not ended after 64 minutes and was
stopped. The routed parasitics had shown that the M6 and M7 estimate is too low for many of the top's nets: the router
puts a large share of the long wire in the spine and the channels on M2 to M5.

The database that went on to detailed routing is the same global route without that repair (``make top-grt`` now
passes ``SKIP_INCREMENTAL_REPAIR=1``), run beside it from the same clock tree database. Its final congestion report is
identical to the one above. Read with the global route parasitics (``estimate_parasitics -global_routing``, both
corners, propagated clocks)::

   worst slack max -391.16
   worst slack min -212.29
   tns max -133341.36
   tns min -133663.53
   report_check_types -max_slew -max_capacitance -violators: 4865 lines VIOLATED

The worst setup path runs from ``u_tile6/out_valid``, which drives 62.4 fF at 397 ps of slew, through an INVx1 with
484 ps of delay to the ``u_sout1`` entry clock gates (-391.2 ps at SS). The worst hold path is inside the top's own
``clk`` tree: ``u_issue/issuing`` is clocked at 372 ps at FF through the tree of the free flops, and
``u_config/read_data[2]`` at 687 ps through a long branch behind ``u_config/read_gate`` (-212.3 ps). The balance of
every leaf to within 20 ps (``flow/pcu/clock_balance.tcl``) was made with the placement estimate of the clock wires
(M5), and does not hold on the routed tree. Even with placement parasitics, 47 pins already broke the 320 ps limit
after the tree, among them the inputs of the ``clk_regs`` leaf buffers (up to 486 ps, a BUFx24 driving 19 leaf
buffers over 160 um) and the ``scan_out`` ports (up to 435 ps).

Next steps, from these paths: an estimate between M4/M5 and M6/M7 for the placement's repair, so that repeaters are
placed before the clock tree where global placement can still put them; the clock balance done again on the global
route parasitics of the clock nets; a split of the ``clk_regs`` tree's upper nets; and port buffers for ``scan_out``
near their pins.

A trial from the same floorplan with the estimate on M4 and M5 (``set_wire_rc -signal -layers {M4 M5}``) was run to
the clock tree and stopped there to free the cores for detailed routing. Its placement inserted 5,512 buffers in 2,351
nets (1,918 slew violations found with M6 and M7, 2,323 with M4 and M5), its clock balance 3,374 leaf buffers and 35
at the ``axi_clk`` root, and its hold repair 3,424 hold cells instead of 6,820. It has no global route.
