top_route_14: a second slew ECO on top_route_13, routed with the clock nets' wires taken out
============================================================================================

Result: routed clean in fifteen passes (1 h 37 min at 12 threads), with the wires of the clock and non-default-rule
nets and of the changed nets taken out and every other wire kept. The whole sign-off ends ``SIGNOFF PASS``
with 29 checks passed, the first for the top, and every own check passes on it.

Cause
-----

``top_route_13`` routed clean, and its sign-off left 3 pins over the 320 ps transition limit at SS, 2 at TT and 13 at
FF. Three are tile inputs on long nets over the tiles (``u_tile0/xlane_in0[51]`` at 341.6 ps, ``u_tile0/xlane_in2[20]``,
``u_tile3/xlane_in1[1]``), and the 13 at FF are scan enable pins of ``u_sout1`` entries. They were under the limit at
the first ECO's global route, and the detailed route of every net made them.

Fix
---

The same slew ECO (``flow/pcu/eco_slew.tcl``) on ``top_route_13``'s routed and filled database, with its extraction
from a session of its own, a target of 300 ps, and every net but the changed ones keeping its wires. One load, the
tile input ``u_tile3/xlane_in1[1]``, has no free spot on its path, which runs over the tiles. The stage now resizes the
driver of such a net to the strongest buffer (BUFx24) instead of leaving it::

   [INFO FLW-0973] slew eco: 30 pins over 300 ps, 3 over the 320 ps limit
   [WARNING FLW-0972] route repeaters: no free spot on the path of route_repeater_net19193 to u_tile3/xlane_in1[1]
   [INFO FLW-0978] slew eco: 6 buffers on 6 nets
   [INFO FLW-0991] slew eco: route_repeater19194 (BUFx12f_ASAP7_75t_R) on route_repeater_net19193 resized to BUFx24_ASAP7_75t_R
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0981] slew eco: 1 pins over 300 ps with the changed nets on the placement estimate
   [INFO FLW-0980] slew eco: the wires of 8 nets taken out, 14 nets to route again

The legalization moved the changed cells by 10.9 um in all, at most 4.5 um (``build/top_z8``). ``make
top-slew-report`` (the kept wires as extracted, the 14 rerouted nets on their global route) reads no pin over 320 ps,
setup +38.5 ps and hold +9.8 ps with the flow's slow and fast corners::

   [INFO FLW-0985] slew eco report: 0 pins over the 320 ps limit (5_3_slew_grt_violators.rpt)

The first ECO's judge read the same (no pin over 320 ps) before its detailed route of every net made 18, so the
figure holds only for a route that keeps the other wires.

Detailed route
--------------

With every other wire kept (``ECO_REROUTE_ALL=0``) at 12 threads, the router read 1,179 violations after its first
pass and 785 after its second, 13 to 15 minutes each, and stopped in the third::

   [ERROR DRT-1231] Pin gen_sin\[2\].u_sin/gen_entry\[7\].stored\[23\]$_DFF_P_/SE does not have access point

This is the third kept-wire start to stop this way, each in the third pass (the router's third optimization
iteration) and each on a scan pin of an ``SDFHx1`` flop that the ECO did not touch: ``u_passthrough/pt_out_data[6]``
SE on ``net6551`` and ``u_sout1/gen_entry[8].stored[25]`` SI on ``net13539`` in ``top_route_13``, and this SE pin on
``net6510``. In the database that the router read, each of these pins has its wire and one preferred access point
stored, and the flops' neighbours in their rows are unchanged cells. The cause inside the router was not found.

A probe then ran the router on ``top_route_13``'s clean routed top with every wire kept and nothing changed
(``-droute_end_iter 1``). It read 770 violations after its first pass and 770 after its second, all of them Metal
Spacing on M1 (266), M2 (502) and M3 (2), each a few tens of nanometres long. 529 of them name a clock net
(``clknet_*``, ``axi_clk_delay_net_*``), and 580 name VDD or VSS. So the kept-wire route fails by itself, not because
of the ECO's edits. The kept clock wires near their pins are where it starts, and the sign-off's routing check, which
holds the nets with a non-default rule to the LEF's spacing, finds none of these.

The route that finished took out the wires of the 2,026 clock nets (265 with a non-default rule) as well as the
changed nets' and kept every other wire (``ECO_REROUTE_CLOCKS=1`` of ``flow/pcu/eco_route.tcl``), from the same saved
global route, at 12 threads and ``ECO_DRT_END_ITERATION=20``. A first start of the same kind, in the session before,
had been stopped in its seventh pass for want of time, and this one repeated its counts exactly. The third pass, where
every kept-wire start had stopped with DRT-1231, ended without it:

=====  ==========  ========
pass   violations  minutes
=====  ==========  ========
1      3,908       11.8
2      537         13.5
3      370         3.9
4      187         5.6
5      81          4.2
6      64          11.3
7      46          9.6
8      30          8.1
9      28          5.9
10     28          5.9
11     11          3.8
12     6           2.4
13     6           1.7
14     1           8.5
15     0           0.3
=====  ==========  ========

::

   [INFO FLW-0992] eco route: the wires of 2026 clock and non-default-rule nets taken out
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:04:07, elapsed time = 01:36:33, memory = 21114.79 (MB), peak = 25040.32 (MB)

Routing every net again took 2:40:21 in the router on ``top_route_13``, with 21,906 violations after the first pass
against 3,908 here. The late passes still spend several minutes on one region on one thread (the fourteenth, a
"stubborn tiles" pass, 8.5 minutes for the last 6 violations).

Sign-off
--------

The routed top went through the filler, final and GDS stages (``build/top_z8``). A first whole sign-off ended ``SIGNOFF
FAIL`` with 28 checks passed, and electrical failed only because the ``pcu:electrical`` row of the pending list had
nothing left to hold::

   FAIL  electrical   13 of 14 items passed, 189 s
           fail pending/*: nothing fails under the pending row pcu:electrical: remove the row

With the row removed, the second whole run (recorded in ``runs/signoff.csv``) ends::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =============================  ==============================
figure                            ``top_route_13``               ``top_route_14``
================================  =============================  ==============================
router violations (last pass)     0                              0
router time, 12 threads           2:40:21                        1:36:33
setup at SS                       +38.5 ps                       +38.2 ps
hold at FF                        +10.2 ps                       +11.3 ps
pins over 320 ps, SS / TT / FF    3 / 2 / 13                     0 / 0 / 0
worst transition                  341.6 ps (SS)                  299.7 ps (SS)
port skew (worst corner)          44.2 ps (FF)                   44.5 ps (FF)
clock slew at TT                  32.2 ps                        31.7 ps
IR drop, VDD / VSS                1.27% / 1.11%                  1.27% / 1.11%
cell area                         7,583.7 um\ :sup:`2`           7,585.5 um\ :sup:`2`
wire length                       1.239 m                        1.239 m
power, workload                   173.79 mW                      173.79 mW
================================  =============================  ==============================

The worst transitions are now ``u_tile0/xlane_in3[32]`` at 299.7 ps (SS) and a scan enable pin of a clock gate in
``u_config`` at 288.1 ps (FF). The 13 scan enable pins of ``u_sout1`` that were over the limit at FF only hang at the
far end of ``net14938``, a BUFx24 that drives 60 of them over 14 fF of wire. In ``top_route_13``'s sign-off timing,
their transition is 334.7 ps at FF and lower at SS, because the fast Liberty gives these pins about 20% more
capacitance (0.97 to 1.20 fF against 0.80 to 1.05 fF) and the transition at the far end is set by the wire's RC into
that load, not by the driver.

Own checks
----------

Every own check passes on the routed top: ``check-reset``, ``scan-shift`` (16 chains, 31,960 of 31,960 scan flops),
``clock-tree-tile``, ``clock-tree-top``, ``check-top-floorplan`` (channels 11.928 to 11.976 um, 21.7% of the free
core area), ``flat-ir``, ``flat-timing`` and ``exit-criteria``. From their logs::

   CLOCK: mean of the tile registers against the clk registers +5.9 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +10.2 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -6.4 ps (limit 30.0 ps)
   ss     func   overall              setup         6.0  pass
   ff     func   overall              hold         11.1  pass
   ss     func   cross-lane           setup       259.0  pass
   ff     func   cross-lane           hold         56.5  pass
   bank read     ss     func   setup       718.8 ps  pass
   bank read     ff     func   hold         60.8 ps  pass

``make clock-tree-top`` judges the balance at the slow corner only. In its fast-corner table the ``axi_clk`` registers
have a mean arrival of 330.4 ps against 371.5 ps for the ``clk`` registers, 41.1 ps early (39.9 ps on
``top_route_13``). Sign-off's hold check, which times the paths between the two clocks, passes at FF.

The release bars were then run on the same databases (``signoff run --release``, commit 9916770), as a trial and not
as the release: ``SIGNOFF PASS pcu: 30 passed`` and ``SIGNOFF PASS pcu_tile: 29 passed``, the record check finding
the figures of ``runs/signoff.csv`` at both levels. Release 1.0 still waits for a clean ``make signoff``.

``make handoff HANDOFF_RUN=top_route_14`` wrote the 18 views of both levels and read them back at both corners and in
both modes.

.. image:: top_route_14.png
   :width: 600

What was not done
-----------------

- The cause inside the router of DRT-1231 and of the spacing violations at the kept clock wires.
- This top was made by hand from the routed tops before it (``top_route_9`` to ``top_route_13``), and no ``make
  signoff`` from a clean checkout has rebuilt it.
- The ``axi_clk`` tree is still balanced by a buffer chain at its root, 41.1 ps early at FF. The offset is already
  there after the tree step: ``make clock-tree-top`` with the placement estimate on this top's tree database reads the
  ``axi_clk`` registers 26.1 ps before the ``clk`` registers at SS and 54.1 ps at FF. A tree for ``axi_clk`` can
  therefore be judged after the tree step, at both corners.
