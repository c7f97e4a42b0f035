top_route_16: why the first detailed route of top_route_15 does not converge
============================================================================

Result: the slow detailed route of ``top_route_15`` comes from one place. After the router's second pass, 8,665 of its
15,336 violations (56%) lie in a strip of about 15 x 22 um in the west band, east of the inner FIFO macro column
(``u_vin1``) and beside its two lower macros, where the issue register, ``u_vin1``'s logic and their scan enable nets
meet. The east band holds most of the rest. The two global route options that were suspected, timing-driven and
resistance-aware, change nothing in the global route of this top through its tenth extra iteration, and fewer tracks
for the two strips in the global route do not move their wires out. No fix of the placement was run, so the top of
commit b2b6c96 still has no routed database.

Why it ran
----------

``top_route_15``'s first detailed route read 31,230, 15,336, 14,826, 9,803 and 9,109 violations after its first five
passes, against 26,361, 6,591, 5,051, 532 and 91 for ``top_route_9``'s, and was stopped. Its record named two
suspects: the global route's ``-critical_nets_percentage 10`` and ``-resistance_aware`` options, added after
``top_route_9``. The run tests them at global route, and maps where the router's violations lie.

Both probes start from ``top_route_15``'s saved global route (``5_1_grt.odb``, RTL b2b6c96, flow ada13b1), each in a
folder of its own, through the flow's ``run`` target with the top's settings. The probe scripts are not part of the
flow.

Global route without the options
--------------------------------

The saved global route was routed again from its own placement (``pin_access`` and ``global_route`` as
``flow/pcu/grt_repair.tcl`` calls them, clock nets first, 4 threads), three times: with neither option, with
``-resistance_aware`` alone and with ``-critical_nets_percentage 10`` alone. Each needed the extra iterations against
overflow that the flow's global routes need on this top. Their congestion reports after the fifth and the tenth extra
iteration are identical, byte for byte, across the three (5,912 and 1,596 lines), so the options do not act on this
top by then. The routes were stopped in their fourteenth extra iteration; their final guides were not compared. Both
options were added for ECO passes on routed tops (runs ``top_route_10`` and ``top_route_11``), and the ECO passes of
``top_route_11`` and ``top_route_12``, whose global routes had them, converged: clean after nine passes in 73 minutes,
and 10 violations after ten passes in 107 minutes.

The overflow that those extra iterations work on lies over the tiles next to the spine and in the spine: in the first
global route of ``top_route_15``, 3,424 and 838 of the 4,347 overflowed gcells after the fifth extra iteration, with
65 in the west band; the densest 10 um bin, with 60, is the west band's at x 40 um, y 90 um.

Where the router's violations lie
---------------------------------

The flow's detailed route stage (``do-5_2_route`` with the router's arguments of the stage and a report after each
pass, ``-drc_report_iter_step 1``) on the same database at 6 threads, for two passes. It read 31,230 violations after
its first pass and 15,336 after its second, as the 12-thread route of ``top_route_15`` did, in 1:09:56. The report of
the second pass, tallied by ``scripts/router_markers.py`` (new in this run)::

   by region:
     west band       9985
     east band       3531
     south band      1239
     spine            260
     north band       156
     over a tile      129
     channel           36

   densest 10 um bins (the 5 most):
     x    30 to    40  y    90 to   100  west band      3949
     x    30 to    40  y   100 to   110  west band      1832
     x    40 to    50  y    90 to   100  west band      1254
     x   400 to   410  y   150 to   160  east band       949
     x    30 to    40  y    80 to    90  west band       926

In the box x 30 to 50 um, y 80 to 110 um lie 8,665 violations, from x 30 to 45 um and y 82 to 104 um. The inner
FIFO macro column ends at x 30.7 um; its lowest macro spans y 71.2 to 99.2 um and the next starts at y 101.2 um.
They lie on every layer from M2 to M7 (M3 2,317, M4 2,268, M5 1,369, M2 1,194, M6 399, M7 218, and 376 on V3 and
315 on V4): 3,734 end-of-line keep-out, 2,389 shorts, 848 metal spacing, 787 cut spacing and 765 end-of-line spacing.
The nets that they name most are VSS (270) and VDD (200), and the scan enable nets that the repair's wire buffers
drive to the issue register's and ``u_vin1``'s flops (``net8419``, ``net8414``, ``net8426``, ``net8427``, 77 to 87
each). The east band's cluster lies at x 400 to 420 um, y 140 to 170 um.

By the placed cells, this strip is not the densest: its 10 um bins hold at most 75.9 um\ :sup:`2` of cells per
100 um\ :sup:`2`, and the densest bin of the top, in the east band, 77.2 um\ :sup:`2`. The strip lies between the
inner column's pins and the tiles, where the wires from both columns' pins to the issue register and on to the tiles
pass; those wires were not counted.

.. image:: top_route_16.png
   :width: 600

The saved global route's cells as in ``top_route_15``'s picture, with each marker of the second pass in red, drawn at
least 1 um wide (``flow/pcu/picture.py`` with ``markers``).

Global route with the two strips' capacity lowered
---------------------------------------------------

A third probe routed the same saved global route again with the flow's settings, the two options among them, and with
``set_global_routing_region_adjustment`` taking half of the tracks of M2 to M5 and 40% of those of M6 and M7 in the
two strips (x 30.7 to 47.5 um, y 78 to 106 um, and x 398 to 413.8 um, y 138 to 172 um), with ``-allow_congestion`` so
that it keeps its overflow at the end. The global router did not move the wires out of the strips:

==================================  ===================  ===================
overflowed gcells in its report     without adjustment   strips lowered
==================================  ===================  ===================
after the tenth extra iteration     399                  5,184
of them in the west band            6                    2,016
of them in the east band            0                    1,491
after the fifteenth                 not run that far     5,193
==================================  ===================  ===================

The densest 10 um bins after the tenth lie at x 30 and 40 um, y 90 um (484 and 467) and at x 390 to 400 um, y 140
to 160 um, at the east edge of tile 4. The probe was stopped in its nineteenth extra iteration, as it was not
converging.

More than half of the strips' tracks are therefore wanted by wires that the global router could not take elsewhere
in these rounds. That points to the strips' own cells' and the macros' pins, not to wires passing through, though
the wires were not counted by kind. A global route setting alone does not relieve the strips; fewer pins in each, or
a wider strip, is what the next run has to try.

Checks of the tally
-------------------

``scripts/router_markers.py`` ends with an error on a report line that does not parse (a report cut after its eighth
line with ``bbox = garbage`` appended) and on a report with no marker; both were run and both failed as they should.
Its region of a point is read from the tiles' places in the DEF and the tile's size in its abstract.

What was not done
-----------------

- No fix was tried on the placement. The next step is to relieve the strip east of the inner column and the east
  band's cluster, judged by the router's first two passes: fewer cells in the issue register's part of the west band
  there (a lower placement density or cell padding in that part), or a wider strip. Neither has been run, and either
  means placing the top again.
- The probe with the strips' capacity lowered was not taken to a detailed route.
- The global routes without the options were not run to their end, and their guides were not compared with the
  flow's.
- Why ``top_route_9``'s placement, made by the flow of its day, did not show the same strip was not looked into; its
  databases are gone.
- The routed database, the ECO passes and the sign-off of the top of commit b2b6c96 remain to be made (run
  ``top_route_15``).
