top_route_14: a second slew ECO on top_route_13, other wires kept (not routed)
================================================================================

Result: the ECO's global route was written, and its detailed route with every other wire kept stopped in the third
pass with DRT-1231, as both such starts of ``top_route_13`` had. ``top_route_13`` stays the latest routed top.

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
holds the nets with a non-default rule to the LEF's spacing, finds none of these. A second probe took out the wires of the 2,026 clock nets (265 with a non-default rule) with the changed nets and
kept every other wire (``ECO_REROUTE_CLOCKS=1`` of ``flow/pcu/eco_route.tcl`` does the same). Its router read 3,908,
537 and 370 violations after its first three passes (18, 7 and 6 minutes), and the third pass, where every kept-wire
start had stopped with DRT-1231, ended without it. Its next passes read 187, 81 and 64, the later ones 10 to 14
minutes each. It was stopped unfinished in its seventh pass, about an hour in, when the session's time ran out.
That is no faster than routing every net again (``top_route_13``: 161, 98 and 46 after its fifth to seventh passes),
but it shows the stop in the third pass to come from the kept clock wires.

Routing every net again from the guides would take about 2 h 40 min, as in ``top_route_13``, which did not fit in the
session, so this run was not routed to the end.

What was not done
-----------------

- The detailed route to the end, the sign-off and the own checks of this ECO. The global route is saved
  (``build/top_z8``, ``5_3_eco_grt.odb``) for ``flow/pcu/eco_route.tcl`` with ``ECO_REROUTE_CLOCKS=1`` or
  ``ECO_REROUTE_ALL=1``.
- The cause inside the router of DRT-1231 and of the spacing violations at the kept clock wires.
