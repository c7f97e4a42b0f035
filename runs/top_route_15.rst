top_route_15: both levels rebuilt from an empty build folder on the RTL of commit b2b6c96
=========================================================================================

Result: the tile was rebuilt and signed off again: ``SIGNOFF PASS pcu_tile: 29 passed``, with the figures of
``tile_route_2`` exactly. The top of the mended RTL was built by ``make`` from synthesis to its first detailed route at
12 threads, with the ECO passes and slew ECO passes left out for want of session time. At global route it read setup
-7.5 ps, hold +12.8 ps and 281 pins over the transition or load limit, and its SLVT share is 14.94% of its own cells and
15.60% of the whole unit. Its first detailed route converged far more slowly than earlier ones and was stopped after its
fifth pass with 9,109 violations, as it was not converging. The top of commit b2b6c96 is not signed off.

Why it ran
----------

Commit b2b6c96 changes ``pcu_axi_slave``, so that a write whose halves are split across a core reset is answered
SLVERR (Flensburg-PCU interface, Clocks and resets). The signed-off top, ``top_route_14``, is of commit 145b1d5 and
was lost with its build folder when the machine was replaced, so the change could not be taken in by an ECO on it. The
run is the flow of the top as it stands, on the mended RTL, and it gives the first reading of the top's SLVT share
(``make top-cells``) after the repair at global route.

The run was made twice. The first, in an earlier session, stopped in the repair after global route with DPL-0033 and
was then taken to its detailed route by hand from the saved global route, before the machine was replaced. This one
ran each stage by ``make`` from an empty build folder, with the flow of commit ada13b1.

Wall time
---------

From the time stamps of the run's logs. The tile runs at 6 threads and the top at 12. The tile's sign-off ran with
``-j 3``, beside the top's stages.

==========================================================  ===============
stage                                                       minutes
==========================================================  ===============
tile to GDS (``make tile-final``)                           50.3
tile views, three corners                                   2.0
top synthesis and floorplan (for the tile's supply points)  2.0
top placement, path report, picture and clock tree          13.7
top global route                                            55
top repair after global route and new global route          42
top global route report                                     0.5
top detailed route                                          120, stopped
==========================================================  ===============

The tile's detailed route took 33.6 minutes here, against 26.9 in ``clean_signoff_1``, with a sign-off function run
(``-j 4``) beside it. The top's first global route made 20 of its 30 extra iterations, 52 minutes in the router, for
a few single gcells of overflow that remained after the first (4,347 listed after the fifth iteration, 44 after the
fifteenth, 4 after the twentieth).

The repair after global route, and DPL-0033
-------------------------------------------

In the earlier start the repair after global route stopped in its legalization with DPL-0033, the detailed placer's
region check (its log went with that machine). Six members of the west band's group, three hold buffers and three cells
of ``u_issue_register`` that the repair had resized, were moved by the legalizer while the bands were out of the design,
and ``put_back_bands`` returned them to the group outside its region. Since commit ada13b1 a member that no longer lies
wholly inside its band stays free, as a new cell across a band's edge already did. Here the stage reads::

   [INFO FLW-0940] grt repair: 1966 clock tree buffers and inverters kept as they are
   worst slack max -56.7
   worst slack min 3.9
   [INFO RSZ-0038] Inserted 1504 buffers in 1055 nets.
   [INFO RSZ-0032] Inserted 99 hold buffers.
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   worst slack max 0.8
   worst slack min 15.0
   [INFO FLW-0956] bands: 7 bands put back with 37375 members, 6 members moved out of their band stay free; 1373 free cells joined the band they lie in, 3 lie across a band's edge and stay free

The legalization moved 1,686 cells by 2,252 um in all, at most 18.5 um (HPWL +0.2%). The new global route took 32
minutes and ended with no overflow.

Top at global route
-------------------

The report of the saved global route (``5_1_grt_report.log``, the flow's slow and fast corners)::

   worst slack max -7.5
   worst slack min 12.8
   tns max -7.5
   pins over the transition or load limit: 281 (5_1_grt_violators.rpt)

The worst slew pins are tile inputs on long nets over the tiles (``u_tile0/xlane_in0[30]`` at 840.8 ps,
``u_tile3/cfg_data[10]`` and ``u_tile4/cfg_data[10]`` at 675 ps, ``u_tile3/in_scalar[69]``) and wire buffers of the
repair. The repair's own session printed -110.1 ps and -86.4 ps after the new global route, next to 1,001 warnings
EST-0026 (a missing route to a pin, on 264 pins or more, the message limit reached); the report from the saved
database is the figure taken here. Why the two differ was not looked into.

The clock arrivals at SS with the global route's parasitics: the clk registers 572.0 to 627.9 ps, the tiles' clock
pins with their insertion 595.0 to 609.8 ps, the FIFO macros 590.3 to 616.8 ps and the axi_clk registers 631.6 to
635.1 ps.

==============================  ==============================  ==============================
figure                          ``clean_signoff_1`` (145b1d5)    ``top_route_15`` (b2b6c96)
==============================  ==============================  ==============================
setup before the repair         -85.2 ps                        -56.7 ps
buffers of the slew repair      1,231                           1,504 and 13
hold buffers of the repair      139                             99
setup after the new route       -25.6 ps                        -7.5 ps
hold after the new route        +14.4 ps                        +12.8 ps
pins over the slew limit        267                             281
==============================  ==============================  ==============================

Tile sign-off
-------------

``signoff run signoff/pcu_tile.toml -j 3`` on the rebuilt tile, beside the top's clock tree and global route, took
29 minutes::

   PASS  slack        30 of 30 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pcu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Setup +5.8 ps, hold +9.1 ps, 11.099 mW and 3,917.6 um\ :sup:`2` of cells, each equal to ``tile_route_2``'s, which
the record check compares. ``make tile-cells`` reads 15.72% SLVT and 4.78% hold buffers, as before. The top's
synthesis and floorplan wrote the tile's supply points, and they equal ``signoff/pcu_tile_power_sources.toml``.

Vt mix
------

``make top-cells`` on the saved global route (``5_1_grt.odb``, ``TOP_CELLS_DATABASE``), with the routed tile::

   CELLS: logic                       29909       3983.9     6472
   CELLS: flops                        6658       2426.7        0
   CELLS: clock buffers and gates      2524        659.0      186
   CELLS: hold buffers                 5470        558.2        0
   CELLS: SLVT 6658 of 44561 logic, flop, clock and hold cells, 14.94% (limit 35.0%)
   CELLS: tile pcu_tile, SLVT 4776 of 30391 cells, 15.72%
   CELLS: whole unit, 8 tiles, SLVT 44866 of 287689 cells, 15.60% (limit 35.0%)

Both shares are under the 35% of the requirements' Vt mix target. Detailed routing adds and swaps no cell, so the
routed database has these cells; the ECO passes and slew ECO passes that the signed-off top had on top of its first
route can add SLVT cells, and were not run here. In the earlier start the clock tree stage read 15.50% (6,657 of 42,944)
with placement parasitics.

Detailed route
--------------

``make top-route`` at 12 threads (``TOP_DRT_END_ITERATION`` 9), from 18:45. Violations after each pass:

=====  ==========  ========  ==========================================
pass   violations  minutes   ``top_route_9``'s first detailed route
=====  ==========  ========  ==========================================
1      31,230      20.0      26,361
2      15,336      27.3      6,591
3      14,826      16.8      5,051
4      9,803       27.7      532
5      9,109       23.3      91
=====  ==========  ========  ==========================================

After the fourth pass the violations lie on every layer from M2 to M7, the most on M3 and M4: 2,803 short, 4,117
end-of-line keep-out, 1,095 metal spacing, 859 end-of-line and 850 cut spacing (V3 393, V4 329). ``top_route_9``'s
route of the same kind ended clean after eight passes in 1 h 29 min; this one converges far more slowly. The global
routes differ from ``top_route_9``'s (flow of commit f991247) in what has changed since: they are timing-driven (the
critical 10% of nets) and resistance-aware, and the new global route after the repair took 32 minutes against 10:51
in ``top_grt_18``; the tile's views have carried the 320 ps limit on every input since ``top_route_12``. The repair
inserted fewer cells than ``top_route_9``'s (1,517 buffers and 99 hold cells, against 2,379 and 353). Which change
slows the router was not tested; a global route without the two options, judged at the router's first passes, is the
next probe.

The run was stopped by its process group after its fifth pass, at 20:45, since it was not converging (9,803 to 9,109 in
the fifth pass) and could not end within the session; the routed database was not written.

Picture
-------

The saved global route's cells (``5_1_grt.odb`` written as DEF, ``flow/pcu/picture.py``): the eight tiles (grey), the
FIFO macro columns (dark grey), and the top's cells by kind. Next to ``top_route_14``'s picture the bands and channels
are filled alike; the routed top's extra ECO and slew buffers are not here.

.. image:: top_route_15.png
   :width: 600

What was not done
-----------------

- The rest of the first detailed route, the three ECO passes and two slew ECO passes of the flow's defaults, the
  filler, final and GDS stages, the top's sign-off, the own checks of ``make signoff`` on the top (``make top-cells``
  was run on the global route only) and the hand-off views. The whole chain from synthesis is estimated at about 16
  hours at 12 threads, longer than a session.
- The cause of the slow detailed route, and of the gap between the repair session's own slack print and the report
  of the saved global route.
- No ECO on ``top_route_14``'s routed database, which is gone with the machine it was built on.
