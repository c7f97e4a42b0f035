top_route_13: a slew ECO on top_route_12's routed top
=====================================================

Result: routed clean, and the whole sign-off ends ``SIGNOFF OPEN`` with 28 checks passed. Only electrical is open,
on 3 pins over the transition limit at SS and 13 at FF (135 and 113 on ``top_route_12``).

Cause
-----

``top_route_12`` met setup and hold but left 135 pins over the 320 ps transition limit at SS and 7 router markers.
The DEF shows why the repairs could not reach the slews. The 101 nets behind them run 144 to 428 um of routed wire
each, far from the Steiner trees that the repairs plan on. ``net6190`` drives ``u_tile2/xlane_in1[90]`` from a
repeater at (219.8, 68.2): its wire goes down to the south band, 80 um along it on M2 and back up on M3, 163 um of
M2 and M3 for 88 um of half-perimeter. ``net3284`` (``in_scalar[127]`` from the spine to four tiles) has 251 um of
M7 among 428 um. In the sign-off extraction, seven of these nets have 17 to 34 ohm of resistance per um of wire,
against the 12 ohm/um of M6 that the placement estimate assumes.

Fix
---

A scripted ECO on the routed database (``flow/pcu/eco_slew.tcl`` with ``flow/pcu/route_repeaters.tcl``):

- The pins over a target of 275 ps are read from the input's extraction.
- Each such net's routed wire is read from the database as a graph. A buffer goes on the path from the driver to the
  slowest load, at the point where the two parts' RC products are nearest and a cell can stand (not over a tile or a
  macro), and drives every load beyond that point.
- A hold repair follows with the changed nets on the placement estimate. Then the new cells are legalized with every
  other cell locked.
- The nets of new cells and the six nets of the router's last markers lose their wires, and the global router routes
  them incrementally. The detailed router then routes every signal net again along the kept guides (below).

The first form of the stage extracted in the same session. Its router read 712,615 violations at 20% of the first
pass, where this one read 1,564. ``extract_parasitics`` encodes every net's wire again (98 of 98 sampled nets
changed), so the extraction now runs in a session of its own (``flow/pcu/extract.tcl``). That is also the likely cause
of the millions of violations in the four routing ECOs of ``top_route_6``.

The run
-------

``build/top_z7``, a copy of ``top_route_12`` (``build/top_z3``), 12 threads::

   [INFO FLW-0973] slew eco: 416 pins over 275 ps, 135 over the 320 ps limit
   [INFO FLW-0978] slew eco: 235 buffers on 224 nets
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0980] slew eco: the wires of 231 nets taken out, 467 nets to route again

The legalization moved the new cells by 254 um in all, at most 5.5 um. Two loads found no free spot on their path
(``u_tile5/in_scalar[127]``, one scan enable pin in ``u_sout1``).

``make top-slew-report`` (``flow/pcu/report_slew_eco.tcl``) judged the global route: the kept wires as extracted
before the ECO, the 467 rerouted nets on their global route. It reads 0 pins over 320 ps, setup +34.3 ps and hold
+10.1 ps with the flow's slow and fast corners. Its first two forms were wrong. One read a new extraction, which
writes the unrouted nets with no wire. The other read the input's extraction after the estimate, and ``read_spef``
leaves every net it does not name with no wire. Both showed hold at -20.1 ps on ``scan_in[13]`` to
``u_tile6/scan_in[1]``, which is +10.1 ps once the rerouted nets are estimated after the read.

Detailed route
--------------

With the other wires kept, the router's passes ran as they should for the first time on this top (11,307, then 1,091
violations), and both starts stopped in the third pass::

   [ERROR DRT-1231] Pin u_passthrough/pt_out_data\[6\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_sout1/gen_entry\[8\].stored\[25\]$_DFF_P_/SI does not have access point

Both pins are scan pins of registers that the ECO did not touch, on nets that kept their wires. The second start took
the first net's wires out (``ECO_REROUTE_NETS``) and stopped on the second pin. The cause inside the router was not
found. Each start costs about 40 minutes up to its third pass, so the third start took every signal wire out and
kept the guides (``ECO_REROUTE_ALL=1``, now the default of ``make top-eco TOP_SLEW_ECO=1``). Its passes, at 12
threads:

=====  ==========  ========
pass   violations  minutes
=====  ==========  ========
1      21,906      18.8
2      5,752       28.0
3      4,118       16.4
4      647         14.3
5      161         7.9
6      98          5.7
7      46          29.8
8      22          26.4
9      22          19.3
10     1           10.5
11     1           0.8
12     0           2.9
=====  ==========  ========

That start was stopped in its tenth pass for want of time. The same database was routed again from the start with
the same 12 threads, and it repeated the violation counts of the first nine passes exactly. The tenth and twelfth passes (the router's
"stubborn tiles" passes) took the last 22 violations out, and the route ended clean after 2:40:21 in the router
(``-droute_end_iter 12``). ``top_route_12``'s route from the same kind of start went 21,130, 5,879, 4,530, 700, 199,
116, 48, 22, 10, 10 and stopped at its end iteration of 9. The late passes each spent most of their time on one
region on one thread.

Sign-off
--------

The routed top went through the filler, final and GDS stages (``build/top_z7``), and the whole sign-off ran on it
with ``pcu:routing`` taken out of the pending list. It ends ``SIGNOFF OPEN`` with 28 checks passed, routing and lock
among them, and only electrical open::

   PASS  routing      6 of 6 items passed, 707 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 649 s
   OPEN  electrical   7 of 13 items passed, 239 s
           fail slew/func/SS: 3 pins over; worst u_tile0/xlane_in0[51] 0.3416 ns (at most 0.32), u_tile0/xlane_in2[20] 0.3359 ns
           fail slew/func/FF: 13 pins over; worst u_sout1/gen_entry[10].stored[14]$_DFF_P_/SE 0.3347 ns (at most 0.32), ...
   SIGNOFF OPEN pcu (not signed off): 28 passed; open: electrical

================================  =============================  ==============================
figure                            ``top_route_12``               ``top_route_13``
================================  =============================  ==============================
router violations (last pass)     10 (7 markers at sign-off)     0
setup at SS                       +34.3 ps                       +38.5 ps
hold at FF                        +5.5 ps                        +10.2 ps
pins over 320 ps, SS / TT / FF    135 / 114 / 113                3 / 2 / 13
port skew (worst corner)          43.8 ps                        44.2 ps (FF)
clock slew at TT                  32.1 ps                        32.2 ps
IR drop, worse rail               1.27%                          1.27% (VDD), 1.11% (VSS)
cell area                         7,522.0 um\ :sup:`2`           7,583.7 um\ :sup:`2`
wire length                       1.243 m                        1.239 m
power, workload                   173.67 mW                      173.79 mW
================================  =============================  ==============================

The 18 pins still over the limit are new. The ECO judged its global route with no pin over 320 ps, but the detailed
route rerouted every net. Three are tile inputs at SS (``u_tile0/xlane_in0[51]``, ``u_tile0/xlane_in2[20]``,
``u_tile3/xlane_in1[1]``, up to 21.6 ps over), and 13 are scan enable pins of ``u_sout1`` entries at FF only (up to
14.7 ps over).

Own checks
----------

Every own check passes on the routed top: ``check-reset``, ``scan-shift`` (16 chains, 31,960 of 31,960 scan flops),
``clock-tree-tile``, ``clock-tree-top``, ``check-top-floorplan`` (channels 11.928 to 11.976 um, 21.7% of the free
core area), ``flat-ir``, ``flat-timing`` and ``exit-criteria``. From their logs::

   CLOCK: mean of the tile registers against the clk registers +7.7 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +11.1 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -5.1 ps (limit 30.0 ps)
   ss     func   overall              setup         6.0  pass
   ff     func   overall              hold         10.2  pass
   ss     func   cross-lane           setup       258.2  pass
   ff     func   cross-lane           hold         56.4  pass
   ss     func   bank read            setup       718.8  pass
   ff     func   bank read            hold         60.8  pass

``make clock-tree-top`` judges the balance at the slow corner only. At the fast corner its own table puts the
``axi_clk`` registers at a mean of 330.0 ps against 369.9 ps for the ``clk`` registers, 39.9 ps early. The sign-off's
clock arrivals agree (330.0 against 370.9 ps at FF). The likely cause, not traced, is that the buffer chain at the
``axi_clk`` root speeds up with the cells while the ``clk`` tree has a larger share of wire delay. Sign-off's hold check, which times the paths between the clocks, passes at FF.

``make handoff HANDOFF_RUN=top_route_13`` wrote the 18 views of both levels and read them back at both corners and in
both modes.

.. image:: top_route_13.png
   :width: 600

What was not done
-----------------

- The cause of DRT-1231 with the wires kept was not found.
- The 18 slow pins. A second slew ECO on this routed top (run ``top_route_14``) read none over the limit at global
  route, and its detailed route with the other wires kept stopped with DRT-1231.
- ``top_grt_22`` (``build/top_z5``) was routed again from its first pass and stopped in its second (21,107 violations
  after the first) to free memory for this run.
