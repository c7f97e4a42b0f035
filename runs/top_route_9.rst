top_route_9: clock nets routed first, then the repair after global route
========================================================================

Changes, in this run
--------------------

- Clock nets routed first (``flow/pcu/clock_first.tcl``, ``TOP_CLOCK_FIRST=1``, commit f991247): each whole global
  route first routes the 2,026 clock nets alone, with every other net marked special (the global router leaves
  special nets alone), then routes the other nets with the clock nets marked special, and then puts the clock nets'
  own guides back for the detailed router. No share of the tracks is kept for the clock nets
  (``CLOCK_FIRST_RESERVE`` 0; the probes below).
- The repair after global route as in ``top_route_8`` (run ``top_route_8``).

Why
---

On ``top_route_7`` and ``top_route_8`` the tree's estimate after the clock tree step and the global route's
parasitics disagreed by up to 200 ps, and each new global route detoured other upper nets of the tree: the tree is
routed among about 42,000 other nets in a spine whose M4 and M6 tracks are full, and the global router gives those tracks
to whichever nets its rip-up order favours. Traced on ``top_route_7`` (``build/top_v``) at SS from the clock port to
each tile's clock pin, with the tree's placement estimate (``4_cts.odb``), with the first global route's parasitics,
and with the routed top's SPEF::

   tile   placement   global route   routed
   0        453.6        653.1        642.8
   1        452.1        653.9        639.5
   2        443.2        514.9        476.2
   3        450.4        503.8        463.8
   4        447.9        500.2        458.1
   5        441.1        538.1        494.1
   6        451.9        653.6        638.9
   7        453.0        652.5        642.0

Tiles 0, 1, 6 and 7 hang from ``clknet_leaf_5_clk``, a BUFx24 at (137.4, 129.9) um in the spine that drives the four
tile pin buffers at x = 90 and 182 um: 100 um of half-perimeter, 378 um of guides, which climb M7 over tile 7 to
y = 217 um, cross the north band on M6 and come down M7 over tile 6. From that buffer's input to the tile pin
buffers' inputs takes 171 ps with the global route's parasitics, against 37 ps in the tree's estimate. The global
route already gives the routed figure within 45 ps, so the detours are the global route's, and the detailed router
follows them.

Probes on ``top_route_7``'s tree (``4_cts.odb`` of ``build/top_v``), each a whole global route with the flow's
settings:

- The clock nets alone: 2 s, 35,207 um; ``clknet_leaf_5_clk`` takes 107 um, and the eight tile pins lie between 457.5
  and 466.6 ps at SS with those parasitics.
- Clock first, each run of a clock net longer than two routing cells keeping 10% of its layer's tracks (7,019 runs):
  still overflowing after 25 rounds, stopped (its congestion report held 6,200 lines at round 25, against 108 at
  round 15 of ``top_route_7``'s first global route).
- Clock first, 10% kept on the 2,058 runs of the upper tree alone (nets that clock no sequential cell): overflow
  left after the 30th round (``GRT-0116``).
- Clock first, nothing kept (``top_grt_17``): 0 overflow, 25:49 at 2 threads. With its parasitics::

     worst slack max -132.2        (top_route_7's first global route: -260.9)
     worst slack min -22.1         (-101.0)
     tns max -2,083.6              (-21,482.7)
     tile clock pins at SS   457.5 to 466.6 ps   (500.2 to 653.9)
     clk flops               661.5 to 760.5 ps, mean 685.2
     axi_clk flops           mean 654.8 ps
     clock nets over 20 um with guides over 1.6 times their half-perimeter: 1 (11)

The run
-------

``build/top_y``: ``top_route_7``'s databases up to the clock tree, then the clock-first global route of the probe
above as the first global route (``5_1_0_grt.odb``; the probe's script called ``pin_access`` and ``global_route``
with the flow's arguments, through the probe's copy of the procedure in ``flow/pcu/clock_first.tcl`` with nothing
kept, as the stage does), then the repair
after global route at f991247's scripts with ``TOP_CLOCK_FIRST=1`` (``flow/pcu/grt_repair.tcl``, 12 threads), then
the detailed route and the final stages. The flow at a3a69b9, where ``TOP_CLOCK_FIRST`` is 1 by default, gives the
same stages with ``make top-final``. The probe routed the first global route at 2 threads; the flow's code at
f991247 (``flow/pcu/global_route.tcl`` with ``TOP_CLOCK_FIRST=1``) at 12 threads on the same tree gave the same
641,837 guides, box for box (the list of every net's guides compared by checksum).

- Repair (``5_1_grt_repair.log``): 2,377 buffers in 1,223 nets and 57 cells resized (12:15), setup 1 buffer and 6
  resized (14 s), 351 hold cells (3:24; ``top_route_8``: 2,114 in 26:41), 3 buffers; +5.3 ps setup and +15.0 ps hold
  with the first global route's parasitics for unchanged nets. New cells counted on the saved database: 2,379
  buffers and 353 hold cells; 63 cells resized.
- Legalization: 41,542 unchanged cells locked, 2,791 cells legalized, 2,342 um in all, at most 7.2 um; HPWL
  1,086,043 -> 1,088,226 um (+0.2%); 2,134 free cells joined the band they lie in, 2 lie across an edge.
- New global route, clock first: 0 overflow, 10:51 (``top_grt_18``). With its parasitics, read from the saved
  database (``5_1_grt_report.log``)::

     worst slack max -5.2          (top_route_8: -362.6)
     worst slack min +13.1         (-90.5)
     tns max -14.2                 (-4,500.8)
     pins over the transition or load limit: 264      (344)
     clk registers                  6556  min   661.5  mean   685.3  max   760.5
     tile clock pins + insertion       8  min   668.7  mean   674.0  max   677.6
     axi_clk registers               100  min   652.7  mean   654.8  max   657.0
     FIFO macro clock pins            16  min   667.0  mean   678.3  max   695.2

  One clock net of more than 20 um runs over 1.6 times its half-perimeter (``top_route_8``: 11);
  ``clknet_leaf_5_clk`` takes 106.6 um (315.2 um). The stage's own report after the new global route, in the same
  session, read -145.6 ps and -86.8 ps: the global router holds no route for the clock nets it left out, so the
  session's parasitics miss them; the saved database holds their guides, and the report above reads them.

Detailed route and final
------------------------

The flow's detailed route stage (``do-5_2_route``, the ``make top-route`` recipe) with ``WORK_HOME`` at the copy, 12
threads, beside ``top_route_8``'s sign-off at 3 jobs: 1:29:15, peak 26.8 GB. Violations after each pass: 26,361,
6,591, 5,051, 532, 91, 5, 5, 0 (``top_route_8``: 21,731, 4,428, 3,565, 250, 62, 2, 1, 1, 0 in 59 minutes). The
detailed router reads the guides from the database, the clock nets' among them; the ``route.guide`` file that the
stage writes from the global router's memory lacks the clock nets and is read by nothing. Then ``make top-final``
(filler, final report, GDS) with ``build/pcu`` linked to the copy.

.. image:: top_route_9.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py`` as for ``top_route_7``.

The tiles' clock pins on the routed top, at SS with its SPEF, traced from the clock port as on ``top_route_7``::

   tile        0      1      2      3      4      5      6      7
   routed    441.2  438.1  442.7  433.8  432.1  436.6  437.9  440.4     (top_route_7: 458.1 to 642.8)
   tree      453.6  452.1  443.2  450.4  447.9  441.1  451.9  453.0     (the tree step's placement estimate)

``clknet_leaf_5_clk`` has 107 um of guides (378 um on ``top_route_7``). The trace is a probe script that reads the kit's
SS libraries itself; its arrivals lie about 27 ps above those of ``make clock-tree-top`` (405.6 to 415.6 ps for the
same pins, below), which was not traced either.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 6 --record --out build/signoff/pcu_route9``, 35 minutes (the own checks ran beside
it)::

   SIGNOFF OPEN pcu (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

- Routing, DRC, LVS, grid, IR (1.27% on VDD, 1.11% on VSS), gatesim, equiv, mutants and levels pass.
- slack: setup -83.6 ps at SS (118 endpoints, 3.64 ns in all; ``top_route_7``: -278.6 ps, 637), from
  ``u_config/read_enable[5]``, clocked at 698.6 ps behind the configuration unit's clock gate, to
  ``u_counter_chain/value[120]``, the path that the new global route showed at -5.2 ps; setup is met at TT and FF.
  Hold is met at SS; -11.1 ps at TT (1 endpoint) and -22.3 ps at FF (33 endpoints; ``top_route_7``: -93.0 ps, 883),
  from ``gen_sin[0].u_sin/gen_entry[0].stored[5]`` to the scan input of ``gen_sin[2].u_sin/gen_entry[4].stored[29]``;
  output hold -3.8 ps at ``scan_out[10]`` at FF (-36.8 ps).
- clocks: port skew 63.6 ps at SS, 63.5 ps at TT and 66.1 ps at FF, on 2 of 2,020 port registers (``top_route_7``:
  78.2 ps on 15), the latest ``u_passthrough/pt_in_credit`` at 680.2 ps against a mean of 616.6 ps; clock slew
  83.8 ps at TT on 2 of 6,657 pins, ``u_sout1/read_pointer[4]`` as on ``top_route_7`` (76.2 ps).
- electrical: 396 pins over the 320 ps transition limit at SS, 117 at TT, 119 at FF (``top_route_7``: 2,540), the
  worst 580 ps at ``u_passthrough/_3617_/A``; none over the load limit (15).
- cell area 7,215.2 um\ :sup:`2` (6,747.9), wire 1,293,000 um (1,337,340), power 171.86 mW (169.66 mW); recorded
  in ``runs/signoff.csv``.

Own checks
----------

Run on the routed top (``TOP_FLOORPLAN_DATABASE`` set to its ``6_final.odb``), in two lanes beside the sign-off:

- ``make check-reset``, ``make scan-shift`` (16 chains, 31,960 of 31,960 scan flops at the top; 2 chains, 3,163 in
  the tile), ``make clock-tree-tile``, ``make check-top-floorplan`` (channels 11.928 to 11.976 um, 20.7% of the free
  core area) and ``make flat-ir`` (0.469% VDD, 0.437% VSS) pass.
- ``make clock-tree-top`` passes (failed on ``top_route_7``): at SS the tile registers' mean is -7.4 ps, the FIFO
  macros' -2.1 ps and the axi_clk registers' -29.5 ps against the clk registers (limit 30 ps; ``top_route_7``:
  +61.6 ps, +19.8 ps, -72.4 ps); the tiles' clock pins lie between 405.6 and 415.6 ps. The axi_clk margin is 0.5 ps.
- ``make exit-criteria`` passes (failed 1 row on ``top_route_7``): cross-lane setup +152.8 ps at SS (-226.4 ps) and
  +444.1 ps at FF, cross-lane hold +125.0 ps at SS and +45.3 ps at FF, the bank read +718.8 ps setup and +60.8 ps
  hold, the tile's hold buffers 4.78%.
- ``make flat-timing`` fails 2 rows (6 on ``top_route_7``): setup -121.7 ps at SS, ``u_tile7/out_valid`` to the
  enable of ``u_sout0/gen_entry[13].entry_gate`` (-375.8 ps), and hold -22.3 ps at FF, the sign-off's worst hold path
  above. Hold at SS (+4.1 ps), setup at FF, shift mode at both corners, cross-lane and the bank read pass. Flat timing
  reads the tile's own netlist and SPEF where the sign-off reads the tile's abstract; on this path, which starts at a
  tile register, the two differ by at least 38 ps. The cause was not traced.
- ``make handoff HANDOFF_RUN=top_route_9`` wrote and read back the 18 views of both levels.

What is left
------------

- Setup: 118 endpoints at SS, the worst through the configuration unit's gated clock into the counter chain, and the
  tile-to-entry-gate enables of ``u_sout0``/``u_sout1`` in flat timing.
- Hold at TT and FF on 33 endpoints, the worst a scan input of a scalar FIFO, and ``scan_out[10]``.
- Port skew on 2 registers (``u_passthrough/pt_in_credit`` 63.6 ps), clock slew on 2 pins. Traced with the probe
  script on the routed top's SPEF: ``u_passthrough/pt_in_credit`` hangs at the end of the register tree's longest
  branch, four wire buffers (nets of 101, 82, 147 and 2 um) between ``clkbuf_2_3_0_clk_regs`` and its leaf buffer,
  then a BUFx12 that drives 93 um to four sinks. Every net's guides match its half-perimeter, so it is the tree's shape,
  not a detour.
- 396 slow pins at SS, the worst on the pass-through's stage 2.
- The ECO stage on the routed top (off, not run on this flow) is the stage meant for the last of these; it routes the
  whole top again, about 80 minutes at 12 threads.
