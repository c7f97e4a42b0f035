top_route_8: the repair after global route end to end, with the bands out of the legalization
=============================================================================================

Changes, in this run
--------------------

- The repairs' legalization takes the bands out of the design (``legalize_changed_cells`` in
  ``flow/pcu/repair_common.tcl``, commit 6d82034): it saves the bands' groups and regions, destroys them, legalizes
  the new and resized cells with every other cell locked, and puts the bands back; each new cell that then lies
  wholly in a band joins it, and one across a band's edge stays free.
- The repair after global route saves its repaired database before legalization (``5_1_1_grt_repaired.odb``, with
  the cells' places before the repair in ``5_1_1_grt_repaired.cells``), so that the legalization can be studied
  without the repair's 40 minutes.
- The repair after global route on by default (``TOP_GRT_REPAIR ?= 1``).

The cause of the 19% on ``top_route_7``
---------------------------------------

On ``top_route_7`` the repair after global route, with the new cells left out of the bands' groups, still displaced
4,614 cells by 196 mm in all (HPWL +19%), while the slew repair alone had cost +0.4%. Counted on this run's saved
database: the repair adds 2,500 buffers and 2,114 hold cells and resizes 83 cells. The hold repair's own message
(``RSZ-0032``) reports 78 hold buffers, the count of its last pass only; ``runs/runs.csv`` carried that figure for
``top_grt_15``. The hold cells stand beside the flops they delay, inside the bands, and the legalizer keeps a
region's rows for its group's members, so a new cell outside the group had to leave the band whole. The slew
repair's buffers lie mostly on the long nets over the tiles and the spine, outside the bands, which is why it cost
little.

A probe on ``top_route_7``'s slew-repaired database (``dplrepro_pre.odb`` in ``build/top_v``) with the bands taken
out: 2,558 cells legalized, 2,230 um in all, at most 6.9 um (HPWL +0.18%, against 82,792 um and +0.4% with the new
cells forced out of the bands); check_placement failed on two buffers that lay across a band's edge and had joined
the band by their centre (``DPL-0008``), so a cell now joins a band only when it lies wholly inside it.

The run
-------

``build/top_x``: ``top_route_7``'s databases up to its first global route (same synthesis, placement, tree and first
global route, ``top_grt_14``), then the repair after global route at 6d82034's scripts, run as the flow's stage
(``flow/pcu/grt_repair.tcl``, 12 threads), then ``make top-route`` with ``build/pcu`` linked to the copy. The flow at
f991247, or at a3a69b9 with ``TOP_CLOCK_FIRST=0``, gives the same stages with ``make top-final``.

- Repair (``5_1_grt_repair.log``): 2,493 buffers in 1,279 nets and 65 cells resized (14:08), setup 1 buffer and 25
  resized (16 s), 2,114 hold cells (26:41), 1 buffer; +1.6 ps setup and +15.0 ps hold with the first global route's
  parasitics for unchanged nets.
- Legalization: 41,531 unchanged cells locked, 4,684 cells legalized by diamond search, 4,104 um in all, at most
  6.9 um; HPWL 1,092,804 -> 1,096,221 um (+0.3%; ``top_route_7``: +40%, then +19%); 3,877 free cells joined the band
  they lie in, 2 lie across an edge; check_placement passed.
- New global route: 0 overflow, 20:14 (``top_grt_16``). With its parasitics (``5_1_grt_report.log``)::

     worst slack max -362.6       (first global route: -260.9)
     worst slack min -90.5        (-101.0)
     tns max -4,500.8             (-21,482.7)
     pins over the transition or load limit: 344      (4,197)
     clk registers                  6556  min   669.0  mean   770.8  max   837.8
     tile clock pins + insertion       8  min   683.7  mean   751.8  max   822.7
     axi_clk registers               100  min   652.8  mean   654.8  max   657.7
     FIFO macro clock pins            16  min   774.1  mean   828.8  max   878.5

  The repair's +1.6 / +15.0 ps did not survive the new global route. The clk registers' mean arrival went from
  745.0 to 770.8 ps and the tiles' pins spread over 139 ps: the new route detoured the tree's upper nets again, in
  other places than the first. Tiles 0, 1, 6 and 7 are clocked at 602 to 612 ps at SS and tiles 2 to 5 at 473 to
  477 ps, so the issue register's bits, which go to all eight tiles, need hold delay for the late tiles and arrive
  late at the early ones: the worst path, ``u_issue_register/in_index[25]`` to ``u_tile4/in_index[25]``, carries
  two hold cells (256 ps) and a 522 ps wire buffer into the early tiles. The slow pins fell from 4,197 to 344.

Detailed route and final
------------------------

``make top-route`` and ``make top-final`` with ``TOP_CLOCK_FIRST=0``, 12 threads: 59:12, peak 27.3 GB. Violations
after each pass: 21,731, 4,428, 3,565, 250, 62, 2, 1, 1, 0. Filler, final report and GDS as before.

.. image:: top_route_8.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py`` as for ``top_route_7``.

Sign-off, whole
---------------

``signoff run signoff/pcu.toml -j 3 --out build/signoff/pcu_route8`` from a worktree whose ``build/pcu`` pointed at
``build/top_x`` (not recorded; 3 jobs beside another run's detailed route)::

   SIGNOFF FAIL pcu (not signed off): 25 passed; failed: record; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults

``record`` fails by design, since the figures differ from the recorded ``top_route_7``; ``lock`` is not applicable
from the worktree. Routing, DRC, LVS, grid, IR, gatesim, size and equiv pass.

- slack: setup -303.8 ps at SS (317 endpoints; ``top_route_7``: -278.6 ps, 637), ``u_issue_register/in_index[25]``
  to ``u_tile4/in_index[25]``, the path the new global route showed; -34.2 ps at TT (2 endpoints). Hold -20.2 ps at
  SS, -63.3 ps at TT and -85.8 ps at FF (762 endpoints at FF; -93.0 ps, 883), ``u_vin0/write_valid`` to the write
  enable of ``u_vin0/gen_macro[2]``.
- clocks: port skew 85.5 ps at SS, 83.3 ps at TT and 80.8 ps at FF (308, 311 and 335 of 2,020 port registers over
  58.8 ps; ``top_route_7``: 78.2 ps, 15), now on the early side (``u_output/vout_data[112]`` at 593.8 ps against a
  mean of 679.3 ps); clock slew 70.1 ps at TT on 2 pins (``u_sout1/read_pointer[4]``; 76.2 ps).
- electrical: 465 pins over the 320 ps transition limit at SS, 177 at TT, 130 at FF (``top_route_7``: 2,540), the
  worst 933 ps at ``wire4232/A``, the wire buffer into tiles 2 to 5 on the worst path; no pin over the load limit
  (15).
- cell area 7,411.2 um\ :sup:`2` (6,747.9), wire 1,320,400 um, power 172.49 mW (169.66 mW).

The repair after global route worked on the bands: the slow pins fell from 2,540 to 465 and the load pins from 15 to
0. Its timing gains did not survive the new global route's clock detours, so setup is worse than ``top_route_7``'s
and the port skew spread over 308 registers. Routing the clock nets first (run ``top_route_9``) is the answer
to that; this run's own checks were not run.
