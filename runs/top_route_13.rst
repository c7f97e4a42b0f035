top_route_13: a slew ECO on top_route_12's routed top, every other wire kept
===========================================================================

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
- The nets of new cells and the six nets of the router's last markers lose their wires. The global router routes
  them incrementally, and the detailed router runs with every other wire kept.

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
9      22          25.5
=====  ==========  ========

``top_route_12``'s route from the same kind of start went 21,130, 5,879, 4,530, 700, 199, 116, 48, 22, 10, 10. This
one was stopped in its tenth pass, after its eighth and ninth had both ended at 22 violations, about three hours
in, for want of time in the session.
The late passes each spent most of their time on one region on one thread. The global route is saved
(``build/top_z7``, ``5_3_eco_grt.odb``) for ``flow/pcu/eco_route.tcl``.

What was not done
-----------------

- The routed result of this ECO, its sign-off, the own checks and the picture. The figures above are from the global
  route only.
- The cause of DRT-1231 with the wires kept.
- ``top_grt_22`` (``build/top_z5``) was routed again from its first pass and stopped in its second (21,107 violations
  after the first) to free memory for this run.
