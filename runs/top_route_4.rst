top_route_4: the clock tree's long nets split and a buffer at each tile clock pin
=================================================================================

``make top-grt``, ``make top-route TOP_DRT_END_ITERATION=9`` and ``make top-final`` with ``TOP_WORK=build/top_m``
(flow of 03b7b27, RTL 145b1d5, the tile of ``tile_route_2``). The floorplan, placement and west band are those of
``top_route_3``, whose placed database this run repeats exactly (3,977 buffers, +55.7 ps with ideal clocks). Two
changes to the clock tree step follow the trace of ``top_route_3``'s global route (run ``top_route_3``):

- every tree net longer than 100 um is split before the leaf balance (``repair_clock_nets -max_wire_length 100``,
  ``flow/pcu/clock.tcl``). In ``top_route_3`` a BUFx24 drove 13 leaf buffers of the west band over 361 um and came
  out 171 ps later after global route;
- every tile's clock pin gets a buffer of its own at the pin (``flow/pcu/clock_balance.tcl``). In ``top_route_3`` one
  balance buffer drove the pins of tiles 0, 1, 6 and 7, 91 um apart, and global route took its net through the north
  band.

Clock tree
----------

::

   [INFO RSZ-0048] Inserted 18 buffers in 11 nets.              (the long tree nets)
   [INFO FLW-0923] clk balance: target 658.0 ps, 1 leaf nets later than it by more than 20 ps: net6640 704.8 ps
   [INFO FLW-0922] clk balance: 1626 buffers in front of leaf nets
   [INFO FLW-0920] balance: 29 buffers at the axi_clk root, axi_clk flops 17.6 ps before the clk flops

The balance target is 38.6 ps earlier than in ``top_route_3``. With placement parasitics at SS the flops' clock
transitions reach 76.9 ps (51 flops over 60 ps), and the middle 98% of the flops arrive within 649.1 to 690.6 ps. The
database holds 6,684 hold cells.

Global route
------------

It converged with no overflow in 29:04 (3,118, 465 and 10 overflowed cells at rounds 5, 10 and 15; none in the west
band after round 5). With its parasitics (``5_1_grt_report.log``)::

   worst slack max -224.5       (top_route_3: -362.4)
   worst slack min -105.2       (top_route_3: -284.8)
   pins over the transition or load limit: 3990      (top_route_3: 4126)
   clk registers                  6556  min   665.3  mean   758.0  max   803.2     (top_route_3: 701.8 / 788.2 / 975.3)
   tile clock pins + insertion       8  min   729.1  mean   812.5  max   883.1     (775.3 / 903.7 / 1044.9)
   axi_clk registers               100  min   652.7  mean   654.8  max   657.6
   FIFO macro clock pins            16  min   733.2  mean   807.8  max   875.9

The flops spread over 138 ps instead of 273, and the tiles' registers come 54 ps after the top's flops on average
instead of 115. Timing is still far from met, and the detailed route was started to carry the run to sign-off within
the session.

Detailed route
--------------

``make top-route TOP_DRT_END_ITERATION=9`` (12 threads, 58:30 in all, peak 26.2 GB). The router converged after its
ninth pass::

   [INFO DRT-0199]   Number of violations = 21923.        pass 0
   [INFO DRT-0199]   Number of violations = 4396.         pass 1, 19:35
   [INFO DRT-0199]   Number of violations = 3201.         pass 2,  9:21
   [INFO DRT-0199]   Number of violations = 198.          pass 3,  5:17
   [INFO DRT-0199]   Number of violations = 19.           pass 4,  2:25
   [INFO DRT-0199]   Number of violations = 3.            pass 5,  0:15
   [INFO DRT-0199]   Number of violations = 2.            pass 6,  0:05
   [INFO DRT-0199]   Number of violations = 2.            pass 7,  0:04
   [INFO DRT-0199]   Number of violations = 0.            pass 8,  0:19

``make top-final`` wrote the final database, SPEF, netlist and GDS with the tile merged. The placement's landing points
for the tile's IR run are the committed ones, byte for byte.

.. image:: top_route_4.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``: tiles light grey, FIFO macros dark grey, flops dark
blue, clock gates red, buffers and inverters green, hold cells orange, other logic light blue.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 9 --record --out build/signoff/pcu_route4`` (1,252 s for DRC, the longest check)::

   SIGNOFF FAIL pcu (not signed off): 24 passed; failed: routing; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Routing failed only on its stale pending row (``nothing fails under the pending row pcu:routing``), which was removed:
the routed database has no violation of the technology's rules, and DRC and LVS pass as well. The open items::

   OPEN  ir           drop/VDD 2.2976 % (at most 1.5), 16.1 mV at clkbuf_leaf_4_clk (33.642, 96.93)
                      drop/VSS 1.9384 % (at most 1.5), 13.6 mV at clkbuf_leaf_4_clk (33.642, 97.2)
   OPEN  slack        setup/func/SS -0.25737 ns, u_tile6/out_valid to u_sout0/gen_entry[13].entry_gate/icg/ENA;
                      676 of 19527 endpoints miss
                      hold/func/FF -0.12598 ns, u_vin0/write_data[187] to u_vin0/gen_macro[2].ram/macro/wdata_in[59];
                      1001 of 19527 endpoints miss
                      output_hold/func/FF -0.041415 ns at scan_out[10]
   OPEN  clocks       port_skew/func/SS/clk 0.072367 ns (at most 0.0588), 8 of 2020 port registers over
                      slew/func/TT 128.76 ps (at most 60), 109 of 6657 pins over
   OPEN  electrical   slew/func/SS 2412 pins over; worst u_sout0/_3791_/A 0.9676 ns; capacitance 12 pins over

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_2
     - top_route_3
     - top_route_4
   * - Router violations after its last pass
     - 12,238
     - 2
     - 0
   * - Sign-off checks passed
     - 20
     - 22
     - 24
   * - DRC, LVS
     - 17 of 20 rules fail, 585 shorts
     - pass
     - pass
   * - IR drop, VDD and VSS
     - 1.19%, 1.53%
     - 2.31%, 1.92%
     - 2.30%, 1.94%
   * - Setup at SS, hold at FF
     - -399.7 ps, -234.1 ps
     - -370.2 ps, -212.8 ps
     - -257.4 ps, -126.0 ps
   * - Port skew at SS, clock slew at TT
     - 156.8 ps, 194.6 ps
     - 164.4 ps, 128.4 ps
     - 72.4 ps, 128.8 ps
   * - Slew pins at SS
     - 2,863
     - 2,501
     - 2,412
   * - Power
     - 170.25 mW
     - 169.29 mW
     - 169.20 mW

Own checks on the final database
--------------------------------

``make check-top-floorplan``: channels 11.928 to 11.976 um, 51,633 cells of 7,069.3 um\ :sup:`2`, 19.5% of the free
core area; it passes.

``make clock-tree-top`` with the final SPEF, at SS::

   CLOCK: clk registers                     6667    404.7    664.6    715.9    311.2
   CLOCK: FIFO macro clock pins               16    646.0    724.7    797.7    151.6
   CLOCK: tile clock pins                      8    437.4    526.3    602.5    165.2
   CLOCK: axi_clk registers                  100    583.4    585.5    587.5      4.1
   CLOCK: mean of the tile registers against the clk registers +58.6 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +60.1 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -79.2 ps (limit 30.0 ps)

``make flat-timing`` (into ``build/flat_timing_m``)::

   ss     func   overall              setup      -363.3  FAIL   u_tile6/out_valid -> u_sout0/gen_entry[13].entry_gate/icg/ENA
   ss     func   overall              hold        -60.1  FAIL   u_vin0/write_data[187] -> u_vin0/gen_macro[2].ram/macro/wdata_in[59]
   ss     func   cross-lane           setup      -289.9  FAIL   u_tile0/.../bank.xlane[7] -> u_tile2/.../operand[39]
   ss     shift  overall              hold         -3.8  FAIL
   ff     func   overall              hold       -126.0  FAIL
   ff     func   cross-lane           hold         48.2  pass
   ff     shift  overall              hold        -76.0  FAIL   core_rst_n -> u_tile1/reset_n
   FLAT TIMING FAIL (6 rows)

``make exit-criteria`` (into ``build/exit_criteria_m``) fails one row, the cross-lane setup at SS (-289.9 ps). The
cross-lane hold (+159.3 ps at SS, +48.2 ps at FF), the cross-lane setup at FF (+32.7 ps), the bank read paths at both
corners and the tile's hold-buffer share (4.78%) pass.

``make scan-shift-top`` on the final netlist (1,154 s)::

   SCAN SHIFT PASS pcu: 16 chains, 31960 of 31960 scan flops, 1154 s

``make handoff HANDOFF_RUN=top_route_4 -j3`` wrote the 18 hand-off views of both levels from this run's and the tile's
final databases in 2:39 and read them back together at both corners and modes::

   handoff: 18 views of run top_route_4 listed in build/handoff/views.csv

ECO stage, tried
----------------

The ECO stage's repair was run on this run's final database in a scratch work folder, with the steps after the
legalization left out::

   worst slack max -257.4 / min -126.0                        (before, as the sign-off read them)
   [INFO RSZ-0034] Found 1281 slew violations.   [INFO RSZ-0038] Inserted 928 buffers in 1281 nets.
   setup repair   final ... 0.237 ... u_sout0/gen_entry\[13\].entry_gate/icg/ENA
   hold repair    final ... -7.144 ... u_tile6/scan_in[1]        [WARNING RSZ-0064]
   [ERROR DPL-0017] cannot place instance clkbuf_2_0__f_u_sout1\/gen_entry\[0\].entry_clk.

With the placement parasitics of the new cells the repair would meet setup and the slew limit and leave 7.1 ps of
hold. The legalization then failed: with every unchanged cell locked, a resized clock buffer in the east band found no
free site within reach. A second try left every cell within about 5 um of the 3,455 changed cells free (8,438 cells
locked). Legalization then succeeded, but 18,579 nets had to be routed again, and the incremental global route had not
ended when the try was stopped after 40 minutes. So the ECO is still not a working stage: its changes reach too many
nets, and the incremental global route of this top is as slow as a full one.

What was not done
-----------------

- The detailed route started with setup at -224.5 ps and hold at -105.2 ps at global route.
- No repair ran after global route or on the routed database (the ECO stage's incremental global route did not finish
  on a test, run ``top_route_3``).
- The IR drop of the three-row via stacks is unchanged from ``top_route_3``.
- The clock tree is still the tree builder's with buffers added, not a trunk of our own.
