top_route_7: no fanout limit and clock gates clocked later; the repair after global route failed again
=======================================================================================================

Changes, in this run
--------------------

- No fanout limit for the repairs (``flow/pcu/constraints.tcl``, ``flow/pcu/repair_common.tcl``). On
  ``top_route_6`` it cost most of the setup loss at global route (-413.7 ps against -256.2 ps on a copy without it)
  and made the legalization after the repair after global route diverge (run ``top_route_6``).
- The repair after global route on by default (``TOP_GRT_REPAIR ?= 1`` in ``mk/top.mk``); its legalization failed on
  this run (below), and it is off by default again from 587a442.
- Cells turned to their row's orientation after that repair's incremental legalization
  (``match_row_orientations`` in ``flow/pcu/repair_common.tcl``, also in the ECO stage). The legalization left new
  buffers in the resizer's R0 where their spot was already legal, also in MX rows, so their VSS pin lay on the row's
  VDD rail. ``row_orientation_misses`` found 89 such cells in the copy of ``top_route_6`` repaired after global route
  (``build/top_u``), and the ECO stage turned 100 in its copy of ``build/top_p`` (``top_route_5``'s flow with that
  repair), whose whole sign-off had found 200 supply pins cut off from each rail, a VDD-to-VSS short on V1 at
  (57.474, 130.950) um and two in LVS (``wire15099``, an R0 BUFx6f in the MX row ``ROW_487_3``). After the turn,
  ``check_placement`` passes and none is left.
- Clock gates clocked later (``flow/pcu/clock_balance.tcl``; Flensburg-PCU floorplan, Top clock tree): before the
  leaf balance, buffers go in front of each clock gate while every leaf net below it stays 50 ps or more before the
  target.
- One thread count, 12, for every stage of the top (``TOP_CORES ?= 12``); it was 4 with 12 for the route stages, and
  make passed the 12 on to the upstream stages whenever they were built on the way to a routed top.

The run
-------

``make top-final`` in ``build/top_v`` (``build/pcu`` linked to it), RTL 145b1d5, the tile of ``tile_route_2``, 12
threads. Synthesis and placement ran at 9fe36ce; the tree step and the first global route at daa79da (the run was
stopped after its first tree step and started again from the tree step with the clock gates' change); the repair
after global route ran and was stopped (below); the detailed route and what follows ran with ``TOP_GRT_REPAIR=0``,
the default from 587a442, from the first global route. The flow at 587a442 gives the same stages with
``make top-final``.

- Placement: the repair put 3,977 buffers in 1,954 nets and resized 1,189 cells (``top_route_6``, with the fanout
  limit: 4,279 buffers); setup +55.7 ps and hold -14.3 ps with placement parasitics and ideal clocks
  (``3_6_paths.log``).
- Clock tree: 179 buffers in front of 87 of the 110 clock gates, then 883 balance buffers in front of leaf nets
  (1,826 on the same placed top without the gates' change, in the first tree step of this run); balance target
  658.0 ps; 29 buffers at the axi_clk root; 6,697 hold cells. The gates' mean clock arrival went from 501.4 to
  545.7 ps and the worst gate enable's setup from +84.5 to +157.0 ps with placement parasitics; the flops stayed at
  645.7 to 724.2 ps.
- Global route: 0 overflow, 28:39. With its parasitics (``5_1_grt_report.log``)::

     worst slack max -260.9       (top_route_6: -413.7)
     worst slack min -101.0       (top_route_6: -106.9)
     tns max -21,482.7
     pins over the transition or load limit: 4197      (top_route_6: 3572)
     clk registers                  6556  min   705.1  mean   745.0  max   846.3
     tile clock pins + insertion       8  min   711.2  mean   794.8  max   864.9
     axi_clk registers               100  min   652.7  mean   654.7  max   657.6
     FIFO macro clock pins            16  min   714.0  mean   757.2  max   786.7

  The worst path is still a clock gate's enable: ``u_tile6/out_valid`` drives 56.4 fF unbuffered (344 ps at the
  tile's pin, 492 ps through the inverter behind it) to ``u_sout0/gen_entry[9].entry_gate``, now clocked at 522 ps
  (444 ps on ``top_route_6``). That net is what the repair after global route buffers.

The repair after global route on this run
-----------------------------------------

``flow/pcu/grt_repair.tcl`` (``5_1_grt_repair.log``): 2,493 buffers in 1,279 nets (12:19), setup repair of 177
endpoints (18 s), 78 hold cells (23:31), setup +1.6 ps and hold +15.0 ps after it with the first global route's
parasitics. Its incremental legalization then moved 718 cells by diamond search, but the total displacement was
927,075 um (average 16.6 um over all cells, largest 125.4 um) and the half-perimeter wire length grew from 1,092,804
to 1,532,925 um (+40%). The run was stopped in the new global route that followed.

Read on the first global route's database (``5_1_0_grt.odb``):

- Legalizing it incrementally without any repair moves no cell (HPWL unchanged): the placement is legal.
- The slew repair alone, then the same legalization, moved 20,771 cells; 19,178 of them were there before the
  repair (9,880 in the south band, 8,670 in the east band, 385 in the west band, 198 in the north band), each
  staying in its own band's group. So the legalization rebuilds whole bands, not only the new buffers' spots. The
  bands are not full: before the repair the south band's cells fill 9.8% of its region and the east band's 46.5%
  (``top_u``: 10.0% and 47.5%).
- With every unchanged cell locked (as the ECO stage does), the legalization stopped with ``DPL-0017`` on
  ``u_sout0/gen_entry[7].stored[15]``, a locked flop of the east band that overlaps no cell, lies inside its band's
  region and stands in its row's orientation; with ``-incremental`` the same. Not traced further.

So the repair after global route is off by default again (``mk/top.mk``). On ``top_u`` (the copy of
``top_route_6``'s flow without the fanout limit) the same legalization moved cells by 11,975 um in all (+1%); what
makes the bands' rebuild happen on one copy and not on the other was not found.

Detailed route and final
------------------------

From the first global route, 12 threads, 64:35, peak 25.6 GB. Violations after each pass: 23,324, 4,607, 3,406, 170,
28, 4, 1, 1, 0. Filler, final report and GDS as before.

.. image:: top_route_7.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``: tiles light grey, FIFO macros dark grey, flops dark
blue, clock gates red, buffers and inverters green, hold cells orange, other logic light blue.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 6 --record --out build/signoff/pcu_route7``, 37 minutes (the own checks ran beside
it)::

   SIGNOFF OPEN pcu (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

- Routing, DRC, LVS, grid and IR pass (IR 1.27% on VDD, 1.11% on VSS, at the FIFO macros as before).
- slack: setup -278.6 ps at SS, ``u_tile0/out_valid`` to ``u_sout1/gen_entry[9].entry_gate`` (637 endpoints;
  ``top_route_6``: -512.6 ps, 2,031). The gate is now clocked at 538.2 ps, behind its two new buffers (403.5 ps on
  ``top_route_6``); the tile's pin at 642.8 ps. The path loses most in three wire buffers from the tile (303 ps) and
  the AND4x1 that drives 44.8 fF into the gate's enable (280 ps with the wire). Hold -83.0 ps at SS, -91.6 ps at TT
  and -93.0 ps at FF (883 endpoints at FF; ``top_route_6``: -146.6 ps, 1,773), the worst from ``scan_in[2]`` to
  ``u_tile1/scan_in[0]``; output hold -36.8 ps at ``scan_out[10]`` at FF and -0.6 ps at TT.
- clocks: port skew 78.2 ps at SS (15 of 2,020 port registers over 58.8 ps, the latest ``u_vin1/read_pointer[2]``;
  ``top_route_6``: 135.9 ps, 17), 70.1 ps at TT and FF; clock slew 76.2 ps at TT on 2 of 6,657 pins
  (``u_sout1/read_pointer[4]``; ``top_route_6``: 63.1 ps on 1).
- electrical: 2,540 pins over the 320 ps transition limit at SS (``top_route_6``: 1,789), the worst 936 ps at
  ``u_sout0/_5423_/A``, and 15 over the load limit (29), the worst 60.4 fF at ``u_sout1/_5859_/Y``.
- cell area 6,747.9 um\ :sup:`2` (6,828.1), wire 1,337,340 um, power 169.66 mW (169.80 mW); recorded in
  ``runs/signoff.csv``.

Against ``top_route_6``, setup is 234 ps better and hold 54 ps better, and the port skew fell by 58 ps, with the
fanout limit gone and the clock gates later. The slow pins rose by 751: without the fanout limit and without a repair
after global route, long nets such as the tile outputs to the scalar buffers stay unbuffered after the tree (the
first global route's worst path above). The repair after global route would buffer them, but its legalization is
what failed on this run.

Own checks
----------

Run on the routed top (``TOP_FLOORPLAN_DATABASE`` set to its ``6_final.odb``), one after another beside the sign-off:

- ``make check-reset``, ``make scan-shift`` (16 chains, 31,960 of 31,960 scan flops at the top; 2 chains, 3,163 in
  the tile), ``make clock-tree-tile``, ``make check-top-floorplan`` (channels 11.928 to 11.976 um, 19.4% of the free
  core area) and ``make flat-ir`` (0.469% VDD, 0.437% VSS) pass.
- ``make clock-tree-top`` fails at SS: tile registers +61.6 ps and axi_clk -72.4 ps against the clk registers (limit
  30 ps; ``top_route_6``: +78.3 ps and -70.6 ps); the FIFO macros, +19.8 ps, now pass (+30.3 ps). clk registers and
  clock gates from 463.5 to 738.5 ps (402.0 to 795.2 ps).
- ``make flat-timing`` fails 6 rows (8 on ``top_route_6``): setup -375.8 ps at SS on the clock gate path, hold
  -65.7 ps at SS and -92.0 ps at FF (``scan_out[10]``), cross-lane setup -226.4 ps at SS (-306.6 ps), shift-mode
  hold -3.2 ps at SS and -81.4 ps at FF. FF setup (+86.5 ps), cross-lane hold at FF (+67.8 ps, was -2.9 ps) and the
  bank read (+718.8 ps setup, +60.8 ps hold) pass.
- ``make exit-criteria`` fails 1 row (2 on ``top_route_6``): cross-lane setup -226.4 ps at SS; cross-lane hold at
  SS (+170.7 ps) and FF (+67.8 ps), cross-lane setup at FF, the bank read at both corners and the tile's hold-buffer
  share (4.78%) pass.
- ``make handoff HANDOFF_RUN=top_route_7`` wrote and read back the 18 views of both levels.

Clock nets at global route
--------------------------

The port skew of the routed tops follows from detours of the tree's upper nets, traced on ``top_route_6``'s routed
database with its SPEF (``scripts/trace_clock_paths.tcl``, the latest port register
``u_vin1/credit_return/credit``)::

   net                      half-perimeter   routed    input slew at the next buffer
   clknet_0_clk_regs           87.0 um       210.4 um       145.4 ps
   clknet_1_0_0_clk_regs       61.9 um       201.4 um       210.1 ps
   clknet_2_1_0_clk_regs       49.3 um       191.3 um       144.1 ps

That register's clock arrived at 845.0 ps at SS against a mean of 657.6 ps. The detours are in the global route
already. On this run's first global route, 11 of the 2,026 clock nets with more than 20 um of half-perimeter have
guides over 1.6 times as long (guide length summed over the guide boxes)::

   clknet_leaf_5_clk        100.1 um -> 378.5 um   (the tile pin branch of the worst path of top_route_6)
   clknet_0_clk_regs         86.2 um -> 245.1 um
   clknet_1_0_0_clk_regs     60.5 um -> 190.4 um
   clknet_1_1_0_clk          60.8 um -> 181.3 um
   delaynet_34_clk           40.1 um -> 175.0 um
   clknet_1_0_0_clk          52.7 um -> 143.6 um

``delaynet_34_clk`` runs from (65.8, 133.7) to (43.8, 151.8) um; its guides go up M5 to y = 217 um, along M6 and
down M7 again: the spine's horizontal tracks on M4 and M6, to which the clock nets are held (M4 to M7), are taken.

A probe for routing the clock nets first: with every other signal net marked special, the global router routes only
the 2,026 clock nets (2 s, 35,072 um). Handing that route on to the incremental mode for the rest (nets unmarked,
one pin each reconnected) crashed the router (signal 11 in ``GlobalRouter::addDirtyNet``), since it had never seen
those nets. Routing the clock nets first stays open.

The ECO stage on the copy repaired after global route
-----------------------------------------------------

``flow/pcu/eco.tcl`` now routes the whole top again from a new global route (routing only the changed nets broke the
routed top in four forms, run ``top_route_6``). It ran on a copy of ``build/top_p``'s routed database
(``top_route_5``'s flow with the repair after global route, ``build/top_w``), 12 threads, from ``5_2_route.odb``:

- repair with the extracted parasitics: setup -226.0 -> +0.1 ps, hold -19.3 -> +15.0 ps (new nets estimated); 73
  buffers in 247 nets, 10 cells resized, 9 buffers removed and 40 cells resized by the setup repair, 34 hold cells;
- legalization with 47,292 unchanged cells locked; 100 cells turned to their row's orientation (``top_p``'s repair
  after global route had left them in the wrong one); 1,028 cells new, moved or resized; the wires of 49,922 nets
  taken out;
- global route 13:57, 0 overflow; setup -116.5 ps, hold -24.1 ps with its parasitics;
- detailed route 61 min, peak 27.8 GB; violations after each pass: 22,618, 4,831, 3,620, 149, 1, 1, 0.

``top_p``'s clock buffers still carried the untouchable flag that an older form of the repair had saved, so a probe
step cleared it on all 2,478 and connected their supplies (``global_connect``) before the final stage; the flow's
repairs now clear it themselves. Then ``do-5_route``, ``do-finish`` and ``do-gds``, and
``signoff run signoff/pcu.toml -j 6 --out build/signoff/pcu_top_w`` from a checkout whose ``build/pcu`` pointed at
the copy (not recorded)::

   SIGNOFF FAIL pcu (not signed off): 22 passed; failed: gatesim, size, equiv, record; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, faults

- grid, routing, DRC, LVS and IR pass (IR 1.27% on VDD, 1.11% on VSS): the cut-off buffers and the VDD-to-VSS shorts
  of ``top_p``'s own sign-off are gone with the orientation turn.
- gatesim, size and equiv could not run: the copy held no synthesised netlist (``files.synth``); record fails since
  the figures are not ``top_route_6``'s.
- slack: setup -91.9 ps at SS (82 endpoints; ``top_p``: -226.0 ps, 183), hold -21.8 ps at FF (43 endpoints) and
  -8.4 ps at TT (2);
- clocks: port skew 69.3 ps at SS (33 registers over 58.8 ps), clock slew 129.4 ps at TT on 106 pins (``top_p``'s
  tree, without the 40 um split of the balance heads);
- electrical: 308 pins over the transition limit at SS (``top_p``: 530), the worst 603 ps at ``wire4132/A``;
- cell area 7,610.1 um\ :sup:`2`, power 172.25 mW, wire 1,310,374 um.

These are the best slack figures of any routed top so far, on a copy of an older flow. The stage costs about 80
minutes, and the new global route gives back part of what the repair made (estimated +0.1 ps, -116.5 ps at global
route, -91.9 ps routed), since every net is routed anew.

The ECO stage on this run
-------------------------

``flow/pcu/eco.tcl`` on ``top_route_7``'s routed database (a copy, ``build/top_e``, 12 threads): setup -278.6 ps and
hold -80.7 ps with the extracted parasitics before the repair; 974 buffers in 1,376 nets and 132 cells resized by the
slew repair, 28 cells resized by the setup repair (402 endpoints), 158 hold cells (2,825 endpoints; ``RSZ-0064``, not
all repaired within the margin); +1.7 ps and -0.8 ps after it, new nets estimated. No register changed its width.
With 41,464 unchanged cells locked, the legalization stopped with ``DPL-0017`` on
``u_sout0/gen_entry[10].stored[14]``, a locked flop of the east band, as in the probe on the first global route. Not
routed.

Two more probes on the first global route's database after the slew repair: legalization without ``-incremental``
and without locks moved 20,849 cells, 19,250 of them unchanged ones in the same bands (HPWL +38%); with every cell
taken out of its band's group first, the legalization had not ended after 25 minutes and was stopped.

The cause: new cells joining the bands
--------------------------------------

Before each legalization the flow hands every free cell that lies in a band to that band's group
(``flow/pcu/legalize.tcl``), so that a buffer dropped into a band may stay there. On the first global route's
database after the slew repair alone (2,493 new buffers):

- new buffers joined, incremental, nothing locked: 20,771 cells moved, 19,178 of them unchanged (above);
- new buffers joined, unchanged cells locked: ``DPL-0017``;
- new buffers left out of the groups, incremental, nothing locked: 2,329 cells moved, 45 of them unchanged (36 in the
  west band), HPWL +0.4%;
- new buffers left out, unchanged cells (same place and width) locked: the 2,329 new and 26 resized cells moved,
  none other, HPWL +0.4%, ``check_placement`` clean, no cell in a row of the other orientation. The new buffers moved
  35 um on average (82,792 um in all, the largest 113.9 um): those that lay inside a band had to leave it.

The repair after global route itself, with this legalization, ran on a copy of the first global route
(``build/top_x``) at the end of the session: the same 2,493 buffers, setup repair, 78 hold cells, +1.6 ps and +15.0 ps
after it; 41,531 unchanged cells locked; the legalization then moved 4,614 cells by 196,112 um in all (largest
122.9 um), HPWL +19%, and turned none. That is half the +40% of the stage's first form but far from the probe's +0.4%;
why the setup and hold repairs make that difference was not traced, and the new global route that followed was
stopped unfinished at the session's end.

So the legalizer rebuilds a band's whole group once new cells join it. ``legalize_changed_cells``
(``flow/pcu/repair_common.tcl``) now locks the unchanged cells and legalizes without handing new cells to the bands,
and the repair after global route uses it as the ECO stage does. Neither stage ran end to end with it this session,
so both stay off by default; the ECO probe above ran with the earlier form (new cells joined, unchanged cells
locked), which worked on that copy.

What is left
------------

- The repair after global route with the new legalization still grew HPWL by 19% (the slew repair alone: +0.4%):
  trace which cells move after the setup and hold repairs, then judge it at global route and route it; run the ECO
  stage with it.
- The clock gate path: the gates are now clocked later, but the enable logic in ``u_sout0`` and ``u_sout1`` drives a
  long wire to each gate, and the tile outputs reach it through three buffers.
- Port skew: route the clock tree's upper nets before the signal nets (the probe above) or give them room in the
  spine.
- Slow pins: 2,540 without the fanout limit and without a repair after the tree.

