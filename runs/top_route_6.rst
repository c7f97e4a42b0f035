top_route_6: a fanout limit for the repairs and balance leaf nets of at most 40 um; clock slew nearly met
==========================================================================================================

Causes read on the copy repaired after global route
---------------------------------------------------

The copy of ``top_route_5``'s flow with the repair after global route (``build/top_p``, run ``top_route_5``) was
routed and read by the sign-off's slack, clocks and electrical checks only. Its misses were traced in its final
database with the sign-off's SS parasitics (``build/signoff/pcu_top_p_partial``):

- Slow pins (530 at SS). 135 are scan enable pins of ``u_sout1`` and ``u_sout0``. Two nets carry most of them::

     net15160   BUFx24 wire15161 at (316, 214) um, 67 SE pins at x 401 to 413 um, 75 to 92 fF    up to 740 ps
     net15491   BUFx24 wire15492, 60 SE pins over 97 x 21 um

  The repair after global route had put one buffer 90 um from a cluster of 67 loads: the resizer had no fanout
  limit, so the scan enable got no tree by location. Others are nets of up to 24 loads driven by an OAI21x1
  (``u_sout1/enter_word[*]``), ``u_passthrough`` nets of 10 loads over 175 um, tile outputs, and hold cells.
- Load pins (3) and the worst setup path. Hold cells (HB4xp67) placed by the hold repair drove long nets:
  ``hold18367`` drove 30.6 fF at 714 ps, and two hold cells on ``u_issue_register/in_scalar[27]`` cost 533 ps of the
  path to ``u_tile3/in_scalar[27]`` that missed setup by 226.0 ps. The hold repair runs after the slew repair, so
  nothing repaired the slews it made.
- Clock transition at TT (128.2 ps, 107 pins). Eight leaf nets of the clock, six of them balance heads in the north
  band, read over 65 ps at SS::

     clk_balance_net_2316890   BUFx12f, 38 flops over 172 um along y = 223 um   135.6 ps at SS
     clk_balance_net_2336892   BUFx12f, 41 flops over 123 um                    102.7 ps
     clk_balance_net_2276886   BUFx12f, 42 flops over 126 um                     91.4 ps

  The balance step puts one BUFx12f in front of a whole leaf net of the tree, and in the north band the tree's leaf
  nets run along the band.

Changes, in this run
--------------------

- ``flow/pcu/constraints.tcl`` and the repairs' constraints (``flow/pcu/repair_common.tcl``) set a fanout limit of
  20 for the repair.
- The repairs after global route and on the routed top repair slews and loads again after hold.
- ``flow/pcu/clock_balance.tcl`` splits a leaf net's sinks at the median of their longer extent until each part
  spans at most 40 um, and gives each part its own head buffer.
- ``make`` runs the repair after global route by default (``TOP_GRT_REPAIR=1``); it is off again since this run.

The run
-------

``make top-final TOP_CORES=12`` at 259bcb2 (RTL 145b1d5, the tile of ``tile_route_2``), in ``build/top_r``
(``build/pcu`` linked to it), from synthesis:

- Placement: the repair put 4,279 buffers in 1,974 nets, 66 of them over the fanout limit (``top_route_5``: 3,977
  in 1,954).
- Clock tree: balance target 656.3 ps, 1,927 balance buffers (1,626), 29 buffers at the axi_clk root, 6,779 hold
  cells (6,687).
- Global route: 0 overflow, 28:24. With its parasitics (``5_1_grt_report.log``)::

     worst slack max -413.7       (top_route_5: -217.0)
     worst slack min -106.9       (top_route_5: -77.6)
     pins over the transition or load limit: 3572      (top_route_5: 4040)
     clk registers                  6556  min   680.3  mean   748.9  max   898.7
     tile clock pins + insertion       8  min   703.5  mean   816.2  max   925.5
     axi_clk registers               100  min   653.2  mean   656.8  max   659.3
     FIFO macro clock pins            16  min   741.4  mean   773.3  max   798.8

  The worst path runs from ``u_tile0/out_valid`` (tile clock pin at 704 ps) through a hold cell, three wire buffers
  and an AND4x1 that drives 32 fF into the enable of ``u_sout1``'s entry clock gate, clocked at 444 ps: the known
  path of the clock gates high in the tree.
- Repair after global route (``flow/pcu/grt_repair.tcl``): 2,446 buffers in 1,257 nets (10:01), setup repair of 992
  endpoints (1:25), 470 hold cells (25:11), 2 buffers in the second slew repair; setup -30.7 ps and hold +9.0 ps
  after it. Legalization then moved 929 cells, but the total displacement was 241,174 um (average 4.2 um, largest
  75.4 um) and the half-perimeter wire length grew 14%; on the copy of ``top_route_5`` the same step moved 967 cells
  by 12,146 um in all (+1%). The new global route had 18,179 congested cells after five rounds and 14,357 after ten
  (the copy: 1,031 and 181), with the east band's nets at its top, and was stopped after 40 minutes in its fourteenth
  round. Why the legalization moved so much more was not traced.
- Detailed route from the first global route: the first global route's database (``5_1_0_grt.odb``, written by the
  stage's own ``do-5_1_grt`` before the repair) became ``5_1_grt.odb``, the stage's stamp was written for
  ``TOP_GRT_REPAIR=0`` and its report made, and ``make top-final TOP_GRT_REPAIR=0 TOP_CORES=12`` went on from there
  at df107ec. 12 threads, 64:55, peak 26.8 GB (the whole sign-off of the copy ran beside it at three jobs).
  Violations after each pass: 22,649, 4,639, 3,415, 197, 43, 5, 4, 4, 0.

.. image:: top_route_6.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``: tiles light grey, FIFO macros dark grey, flops dark
blue, clock gates red, buffers and inverters green, hold cells orange, other logic light blue.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 8 --record --out build/signoff/pcu_route6``, 30 minutes::

   SIGNOFF OPEN pcu (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC, LVS and IR pass (IR 1.27% on VDD, 1.11% on VSS, at the FIFO macros as before). Against
``top_route_5``:

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_6
     - top_route_5
   * - Setup at SS
     - -512.6 ps, ``u_tile0/out_valid`` to the enable of ``u_sout1/gen_entry[9].entry_gate``, 2,031 endpoints
     - -290.0 ps, 860 endpoints
   * - Hold
     - -147.5 ps at SS (``scan_in[12]`` to ``u_tile6/scan_in[0]``), -146.6 ps at FF (1,773 endpoints)
     - -90.0 ps at SS, -98.6 ps at FF (1,006)
   * - Output hold
     - -34.4 ps at ``scan_out[10]`` (FF)
     - -46.7 ps
   * - Port skew, clk
     - 135.9 ps at SS (17 of 2,020), 124.8 TT, 119.2 FF; limit 58.8
     - 144.1, 131.6, 129.4 ps
   * - Clock slew at TT
     - 63.1 ps, 1 of 6,657 pins (``u_sout1/read_pointer[3]``); limit 60
     - 119.8 ps, 105 pins
   * - Slew at SS
     - 1,789 pins, worst 916 ps at ``u_sout1/_5487_/B``
     - 2,353 pins
   * - Load
     - 29 pins, worst 55.1 fF at ``u_sout1/_5915_/Y``
     - 16 pins
   * - Cell area, power
     - 6,828.1 um\ :sup:`2`, 169.80 mW
     - 6,792.8 um\ :sup:`2`, 169.16 mW

The split balance heads did what they were for: the clock transition at TT fell from 119.8 ps on 105 pins to 63.1 ps
on one. The slow pins fell by a quarter. Setup and hold are worse: the worst setup path is the clock gate path above,
whose launching tile clock pin arrives about 300 ps after the gate's own clock, and the hold misses are the scan
inputs' and the tiles' inputs at both corners. Without a repair after global route or on the routed top none of them
is repaired after the tree. A global route of the split alone (below) puts most of the setup loss on the fanout limit.

Own checks
----------

- ``make scan-shift-top`` passes: 16 chains, 31,960 of 31,960 scan flops, 1,316 s.
- ``make check-top-floorplan`` passes on the placed database (15.8% of the free area) and on the routed one
  (``TOP_FLOORPLAN_DATABASE=.../6_final.odb``: 19.6%, channels 11.928 to 11.976 um).
- ``make flat-ir`` passes: 0.469% on VDD and 0.437% on VSS (2% shared limit), the same grid as ``top_route_5``.
- ``make clock-tree-top`` fails at SS: tile registers +78.3 ps, FIFO macros +30.3 ps and axi_clk -70.6 ps against the
  clk registers (limit 30 ps); clk registers and clock gates from 402.0 to 795.2 ps.
- ``make flat-timing`` fails 8 rows: setup -609.4 ps (SS) and -18.8 ps (FF) on the clock gate path, hold -139.1 ps
  (SS) and -136.7 ps (FF), cross-lane setup -306.6 ps (SS) and hold -2.9 ps (FF), shift-mode hold -72.7 ps (SS) and
  -132.6 ps (FF). The bank read passes (+718.8 ps setup, +60.8 ps hold).
- ``make handoff HANDOFF_RUN=top_route_6`` wrote and read back the 18 views of both levels.
- ``make exit-criteria`` fails 2 rows: cross-lane setup -306.6 ps at SS and cross-lane hold -2.9 ps at FF; the bank
  read, the other cross-lane rows and the tile's hold-buffer share (4.78%) pass.

The ECO stage on the copy repaired after global route
-----------------------------------------------------

``flow/pcu/eco.tcl`` ran on a copy of ``build/top_p``'s routed database (``build/top_q``, 8 threads, run by the flow's
``run`` target). Its repair has far less to do there than on ``top_route_5``::

   before, routed parasitics          setup -226.0 ps   hold -19.3 ps
   repair_design                      481 buffers in 359 nets (247 slew and 121 fanout misses; the fanout limit is new)
   setup repair                       1,984 endpoints, 40 cells resized, 12 buffers removed
   hold repair                        34 hold cells
   after, new nets estimated          setup +0.1 ps    hold +15.0 ps

Routing the changes again failed four times:

1. Guides read back (``read_guides``) and the global router's incremental mode, with incremental legalization:
   2,500 cells new, moved or resized, 4,825 nets to route again; the incremental route stopped with ``GRT-0265``
   (segment 9 of ``issue_index[19]`` neither horizontal, vertical nor a via).
2. The same legalization and a plain global route, which routes only the 5,744 nets without wires (21 s): the
   detailed router's first pass read 755,559 violations at a fifth of the die, and was stopped.
3. Every unchanged cell locked during legalization (1,433 cells new, moved or resized; no register needed its old
   width back): 800,101 violations at a fifth of the die, stopped.
4. As 3, and also the nets whose pins changed with none of their cells (a removed buffer's nets, swapped pins),
   2,543 nets, with the router's first pass alone: 2,788,462 violations at nine tenths of the die, then
   ``checkConnectivity break`` on 6,994 nets, unchanged ones among them (``cfg_addr[0]``), and clock nets with pins
   not visited.

A probe on the same routed database without the repair (83 two- to four-pin nets' wires taken out, global route,
detailed route) read 322 violations at a fifth of the die and 770 at half, where it was stopped: the router itself
keeps the routed top's wires. The global route after the ECO kept every other net's guides (653,939 before,
653,701 after, in a probe). What in the repair or the legalization sets off the violations was not found. The stage
stays behind ``TOP_ECO=1``, off by default; the routed top keeps the misses that the repair after global route
leaves.

Whole sign-off of the copy repaired after global route
------------------------------------------------------

``signoff run signoff/pcu.toml -j 3`` on ``build/top_p`` (after ``do-gds``, from a checkout whose ``build/pcu``
pointed at it; ``--out build/signoff/pcu_top_p_full``, not recorded)::

   SIGNOFF FAIL pcu (not signed off): 21 passed; failed: grid, routing, ir, lvs, record; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, faults

- grid: 4,956 supply pins on no net, the VDD and VSS pins of the 2,478 clock buffers that the repair had kept
  untouchable. The flag was saved with the database, and the later ``global_connect`` left them alone. 200 pins of
  repair buffers (``wire15315`` and others) are cut off from the grid on each rail.
- IR stopped on those buffers (their current cannot be counted); LVS found ``wire15099``'s supply pins at
  (142.884, 132.3) um off the grid and two VDD-to-VSS shorts; routing found one VDD-to-VSS short on V1 at
  (57.474, 130.950) um.
- slack, clocks and electrical as in the partial run above; record fails because the figures differ from
  ``top_route_5``'s (cell area 7,503.8 against 6,792.8 um\ :sup:`2`, setup and hold).
- power 172.35 mW (``top_route_5``: 169.16 mW).

The repairs now release the buffers that they keep, and connect the supplies again, before legalization
(``flow/pcu/repair_common.tcl``). The cut-off repair buffers and the V1 short were not traced.

The two changes apart, at global route
--------------------------------------

``make top-grt TOP_WORK=build/top_u TOP_CORES=12`` from a checkout of 62fe853 with the fanout limit taken out of
``flow/pcu/constraints.tcl`` (so the balance split alone; not committed). Placement repeats ``top_route_5``'s (worst
path +55.7 ps); the clock tree placed 1,826 balance buffers and 6,854 hold cells. Global route 0 overflow in 21:40,
and with its parasitics::

                              split alone (top_u)   both (top_route_6)   neither (top_route_5)
   worst slack max            -256.2                -413.7               -217.0
   worst slack min            -104.9                -106.9               -77.6
   slow or loaded pins        3,941                 3,572                4,040
   clk registers              687.7 to 837.1        680.3 to 898.7       684.6 to 919.0
   tile pins + insertion      702.7 to 933.9        703.5 to 925.5       711.2 to 901.7
   FIFO macro clock pins      742.6 to 881.3        741.4 to 798.8       752.8 to 820.2

The fanout limit costs most of the setup at global route (about 160 ps, on the tile output to clock gate path), and
saves about 370 slow pins; the split costs about 40 ps of setup and 27 ps of hold here, within what one run differs
from the next, but it adds 200 balance buffers and about 170 hold cells. The split alone was not routed.

Its first global route then went through the repair after global route, the fanout limit taken out of the repairs'
constraints too (``flow/pcu/grt_repair.tcl`` run by the flow's ``run`` target on a copy of the first global route,
12 threads)::

   repair_design              2,254 buffers in 1,123 nets, 9:43
   setup repair               0:34
   hold repair                181 hold cells, 28:39
   after the repair           setup -15.8 ps, hold +15.0 ps; 2,678 kept cells released
   legalization               total displacement 11,975 um, largest 81.9 um, HPWL +1%
   new global route           0 overflow, 17:55 (congested cells 1,278, 317 and 20 after 5, 10 and 15 rounds)
   after (new global route)   setup -165.3 ps, hold -47.3 ps, 451 pins over the transition or load limit

So without the fanout limit the repair after global route behaves as on the copy of ``top_route_5`` (legalization
+1%, the new route converges); with it, the legalization displaced 20 times as much and the route did not converge.
This copy was not routed.

What the runs say
-----------------

- The clock transition at TT is a question of the balance heads' reach, and 40 um parts nearly meet it (one pin at
  63.1 ps, ``u_sout1/read_pointer[3]``).
- The repair after global route is the largest lever on setup, hold and slews, but as written it is not safe: it kept
  the clock buffers untouchable into the saved database (fixed), its legalization can displace the top's cells far
  enough to stop the new global route, and 200 of its buffers on each rail were cut off from the grid (not traced).
- The ECO stage's repair would close most of what is left, but routing its changes breaks the routed top in the
  detailed router, for a cause not found.
- The setup path that bounds the top after the tree is the tile output to the FIFO entry clock gates: the gates'
  clock comes from high in the tree, about 300 ps before the tiles' clock pins.
- The port skew stays at 136 to 144 ps at SS, set by the tree's upper nets in the spine.
