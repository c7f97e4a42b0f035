top_route_17: the legalizer packed the issue register's strip after the clock tree
==================================================================================

Result: the strip of the west band where ``top_route_15``'s first detailed route stalled was packed by the legalizer of
the clock tree step, not by global placement. With the bands' groups in the design, the legalizer re-placed the west
band's group and pushed the cells beside the inner FIFO column's two middle macros to the column's two ends, which it
filled to 75% of their rows. The flow's legalization inside its own steps now runs with the bands taken out and put
back, as the repair after global route's already did, and the strip stays spread. The top of commit b2b6c96 built by
``make`` with the fix reads setup +4.4 ps and hold +14.7 ps at global route, and its first detailed route ended with
41 violations after its tenth pass (9,109 after the fifth before the fix), most of them in one cluster of the east
band. Its ECO passes and sign-off were not run.

Cause
-----

Both levels were rebuilt by ``make`` from an empty build folder on a new machine (RTL b2b6c96, flow ada13b1, the tile
at 6 threads, the top at 12), which repeats ``top_route_15``. The cells, their area and their signal pins were
counted in 4 um rows of the strip east of the inner column (x 30.72 to 47.52 um) on the saved databases. After
placement the strip is even, and after the clock tree its middle is empty:

=======================  ====================  ====================  ====================
rows (y, um)             placed                clock tree (before)   clock tree (after)
=======================  ====================  ====================  ====================
84 to 88                 39%                   75%                   54%
92 to 96                 40%                   75%                   46%
108 to 112               46%                   1%                    53%
148 to 152               44%                   3%                    53%
176 to 180               22%                   64%                   30%
=======================  ====================  ====================  ====================

The step that did it was found by running the clock tree step again on a copy of the placed top, with the flow's
snapshot after its first legalization, and then that legalization alone on the tree before it. Before the
legalization the strip is as placed; after it the middle is empty. The legalizer reads::

   [INFO FLW-0910] bands: 1199 free cells joined the band they lie in
   total displacement      62492.3 u
   max displacement          106.2 u
   delta HPWL                    5 %

A cell of the issue register moved from y = 111.5 um to 92.9 um, and a flop from 136.9 um to 170.4 um, though the rows
between were free. The same legalizer on the placed top, with no new cell, moves nothing, so it re-places a group only
once a new cell has joined it. The legalizer's source is not on this machine, so the rule inside it that packs the
group was not read.

The strip holds the issue register and FIFO ``vin1``'s logic, and both FIFO columns' read data and the issue word to
the tiles meet there. The packing put 11 to 17 signal pins per um\ :sup:`2` into its two ends, and the south end is
where ``top_route_16`` found 8,665 of the router's 15,336 violations after its second pass. ``top_route_15``'s own
clock tree database is gone, and the picture in its record shows the same packing.

Fix
---

``flow/pcu/legalize.tcl`` takes the bands' groups and regions out of the design while the legalizer runs, puts them
back after it, and turns each cell to its row's orientation, with the procedures that the repair's legalization
already used (moved there from ``flow/pcu/repair_common.tcl``). On the same tree the legalization then reads::

   total displacement       2542.4 u
   max displacement           13.0 u
   delta HPWL                    1 %
   [INFO FLW-0956] bands: 7 bands put back with 30074 members, 3 members moved out of their band stay free; ...

In the flow's clock tree step, the legalization after hold repair (6,234 hold buffers) then moved cells by 9.8 mm in
all, at most 24.8 um (24.1 mm and 107.5 um before).

.. image:: top_route_17_west_band.png
   :width: 400

The west band after the clock tree, before the fix (left) and after it (right), drawn by ``flow/pcu/picture.py`` from
each ``4_cts.odb``, cut to the west band and put side by side with ImageMagick (``convert -crop 320x900+0+0`` and
``+append``).

Top at global route
-------------------

The top was then built by ``make top-grt`` and ``make top-route`` from the clock tree on, with the fix (commit
fc7a1ef) and 12 threads. The first global route needed 18 extra iterations (20 in ``top_route_15``) and ended with no
overflow in 46.7 minutes. The repair after it read setup -55.8 ps and hold -2.3 ps before and +7.3 ps and +15.0 ps
after, with 1,352 and 10 slew buffers, 1 setup buffer and 68 hold buffers. Its legalization moved cells by 1,529 um in
all, at most 6.3 um, and the new global route again ended with no overflow. The report of the saved global route
(``5_1_grt_report.log``, the flow's slow and fast corners)::

   worst slack max 4.4
   worst slack min 14.7
   pins over the transition or load limit: 297 (5_1_grt_violators.rpt)

As in ``top_route_15``, the repair's own session printed worse figures after the new global route (-99.8 ps and -81.0
ps) than the report of the saved database, and the saved database's report is the figure taken here.

``make top-cells`` on this global route: 15.13% of the top's own cells are SLVT (6,661 of 44,029) and 15.63% of the
whole unit with its eight tiles, against 35%. The hold buffers are 7.10% of the top's cell area (5,441 cells).

.. image:: top_route_17.png
   :width: 600

The saved global route's cells (``flow/pcu/picture.py``), with the strip east of the inner column now filled along
the whole column.

==============================  ==============================  ==============================
figure                          ``top_route_15``                ``top_route_17``
==============================  ==============================  ==============================
legalization after the tree     62.5 mm, at most 106.2 um       2.5 mm, at most 13.0 um
legalization after hold repair  24.1 mm, at most 107.5 um       9.8 mm, at most 24.8 um
hold buffers of the tree step   6,178                           6,234
first global route              20 extra iterations, 55 min     18 extra iterations, 47 min
setup before the repair         -56.7 ps                        -55.8 ps
slew buffers of the repair      1,504 and 13                    1,352 and 10
setup after the new route       -7.5 ps                         +4.4 ps
hold after the new route        +12.8 ps                        +14.7 ps
pins over the slew limit        281                             297
SLVT, top's own cells           14.94%                          15.13%
==============================  ==============================  ==============================

The ``top_route_15`` column for the clock tree step comes from this session's rebuild of the same inputs before the
fix, whose logs were read; the rest comes from ``top_route_15``'s record.

Detailed route
--------------

``make top-route`` at 12 threads, from the saved global route. The router's violations after each pass, against the
first detailed routes of ``top_route_15`` and ``top_route_9``:

=====  ==================  ==================  ==================
pass   ``top_route_9``     ``top_route_15``    ``top_route_17``
=====  ==================  ==================  ==================
1      26,361              31,230              21,319
2      6,591               15,336              5,861
3      5,051               14,826              4,201
4      532                 9,803               861
5      91                  9,109               579
6      5                   not run             369
7      5                   not run             225
8      0 (clean)           not run             66
9      not run             not run             41
10     not run             not run             41
=====  ==================  ==================  ==================

The first pass took 20.3 minutes and the second 23.6, the fourth 10.8 and the fifth 8.0. The west band's strip no
longer holds the violations: of the 369 after the sixth pass (its report, ``5_route_drc.rpt-5.rpt``, tallied by
``scripts/router_markers.py``), 355 lie in the east band and 292 of them in one 10 um bin at x 400 to 410 um, y 150
to 160 um. That is the east band's cluster that ``top_route_16`` found, on ``u_sout1``'s logic and the clock nets of
its entries (``clknet_0_u_sout1/gen_entry[10].entry_clk`` and others)::

   by region:
     east band        355
     south band        14
   densest 10 um bins (the 15 most):
     x   400 to   410  y   150 to   160  east band       292
     x   400 to   410  y   160 to   170  east band        21

What was not done
-----------------

- The detailed route ended after its tenth pass (``TOP_DRT_END_ITERATION``) with 41 violations, in 2 h 2 min, and
  its database (``5_2_route.odb``) was saved. Where the last 41 lie was not tallied; the ECO passes route the whole
  top again.
- The ECO passes, the slew ECO passes, the filler, final and GDS stages, the whole sign-off and the own checks were not
  run on this top, so its routed timing and slews and its final SLVT share are not known. Each ECO pass routes the
  whole top again, one and a half to three hours at 12 threads.
- The east band's cluster at x 400 to 410 um, y 150 to 170 um was not looked into. Its cells after the clock tree are
  45% to 65% of the rows with 11 to 13 signal pins per um\ :sup:`2`, like the rest of the east band.
- The legalizer's rule that re-places a whole group was not read, as its source is not on this machine. The fix was
  judged by the cells' spread after the clock tree and by the router's passes.
- The repair's own session again printed worse figures after its new global route than the saved database's report,
  and why was not looked into.
- A probe placed the top on the views of the placed tile (``3_place``) instead of the routed one: its clock tree step
  inserted 1,421 hold buffers against 6,234 here and did not pack the strip. Which of the views' differences makes the
  hold repair six times larger was not looked into.
