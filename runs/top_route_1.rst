top_route_1: the top's first detailed route, final database and GDS
===================================================================

``make top-final`` on the global route of ``top_grt_3`` (flow of d4d8155, RTL 145b1d5), 8 threads.

.. image:: top_route_1.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Detailed route
--------------

The router's first full run (stock end iteration) was stopped in its second pass, once its pace was clear::

   [INFO DRT-0199]   Number of violations = 36657.        pass 0, 26 min 15 s
       Completing 50% with 26354 violations.            pass 1, after 17 min

At about 34 minutes a pass, a clean route would not have ended inside the session's time. The make rule now takes
``TOP_DRT_END_ITERATION`` (1 by default: passes 0 and 1) and skips the antenna repair, which routes again, when the
passes are limited. This run, with passes 0 and 1, took 56 minutes::

   [INFO DRT-0199]   Number of violations = 36657.
   [INFO DRT-0199]   Number of violations = 13730.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 07:02:27, elapsed time = 00:55:57, memory = 23512.92 (MB), peak = 26502.41 (MB)

The 13,730 violations left in ``5_route_drc.rpt``, by type and layer (the first twelve)::

   Lef58EolKeepOut M4 1957, Lef58EolKeepOut M2 1848, Lef58EolKeepOut M3 1288, Metal Spacing M3 957, Short M3 885,
   Short M2 865, Short M4 741, Metal Spacing M4 634, Lef58EolKeepOut M5 555, Lef58CutSpacingTable V3 485,
   Lef58SpacingEndOfLine M2 426, Lef58CutSpacingTable V4 399

They lie on M2 to M5, in the bands, channels and spine; the routed top therefore has shorts and is not clean. Fill,
the final database, SPEF and the GDS with the tile's layout merged followed (``6_final.odb``, ``6_final.gds``,
``6_final.spef``, ``6_final.v``).

Own checks on the final database
--------------------------------

``make check-top-floorplan TOP_FLOORPLAN_DATABASE=.../6_final.odb``::

   FLOORPLAN: channels between columns (um)                11.928 to 11.976  at most 12.0
   FLOORPLAN: channels across the spine (um)               11.976 to 11.976  at most 12.0
   FLOORPLAN: utilization of the free core area (%)                19.3
   FLOORPLAN: the top meets its channel, aspect ratio and fixed block targets
