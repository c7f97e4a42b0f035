clean_signoff_1: make signoff from a clean checkout, stopped at the top's detailed route
========================================================================================

Result: the tile part passed. ``make signoff`` on a clean clone of commit ea5f6f3, with an empty build folder, built
the tile to GDS and signed it off with ``SIGNOFF PASS pcu_tile: 29 passed`` in 52 minutes. Its record check found the
figures of ``runs/signoff.csv`` (``tile_route_2``) exactly. The top then ran through placement, the clock tree and
global route with its repair, and the run was stopped in the first pass of the top's detailed route, because the
session had no time left for the rest.

Why it ran
----------

No clean run had been made since the tile was signed off. The run shows which stages of the flow rebuild what the
records claim, and how long each stage takes from a clean checkout.

Wall time
---------

From the time stamps of the run's log. The tile runs at 6 threads and the top at 12. The tile's sign-off ran with
``-j 8``.

==========================================================  ===============
stage                                                       minutes
==========================================================  ===============
tile synthesis                                              1.3
tile floorplan                                              0.9
tile placement                                              3.9
tile clock tree                                             1.7
tile global route                                           4.2
tile detailed route                                         26.9
tile finish and GDS                                         1.7
tile views, three corners                                   1.4
top synthesis and floorplan (for the tile's supply points)  1.8
tile sign-off                                               7.8
top placement, path report and picture                      3.1
top clock tree                                              7.1
top global route                                            33.6
top repair after global route and new global route          32.7
top global route report                                     0.5
top detailed route                                          stopped at 5
==========================================================  ===============

The tile with its sign-off took 52 minutes, and the top reached its detailed route 77 minutes later.

Top at global route
-------------------

::

   [INFO FLW-0940] grt repair: 2105 clock tree buffers and inverters kept as they are
   worst slack max -85.2
   worst slack min 3.0
   [INFO RSZ-0038] Inserted 1231 buffers in 823 nets.
   [INFO RSZ-0032] Inserted 139 hold buffers.
   worst slack max 9.7
   worst slack min 15.0

After the new global route (0 overflow) the report reads::

   worst slack max -25.6
   worst slack min 14.4
   tns max -163.4
   pins over the transition or load limit: 267 (5_1_grt_violators.rpt)

==============================  =============================  ==============================
figure                          ``top_grt_18`` (for            ``clean_signoff_1``
                                ``top_route_9``)
==============================  =============================  ==============================
setup after the new route       -5.2 ps                        -25.6 ps
hold after the new route        +13.1 ps                       +14.4 ps
overflow                        0                              0
==============================  =============================  ==============================

The two are not the same flow. Since ``top_grt_18`` the tile's views have correct clock-to-output arcs and a 320 ps
limit on every input, and the global routes are resistance-aware. The clean run is the flow as it stands.

What was not done
-----------------

- The top's detailed route, its three ECO passes and two slew ECO passes, its sign-off, the own checks and the
  hand-off views. By the runs' logs these would take about 13 more hours at 12 threads, which no session can hold.
- The time of the top's stages was not compared with the earlier runs stage by stage.
