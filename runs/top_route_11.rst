top_route_11: a second ECO pass, with a timing-driven global route
=================================================================

Changes, in this run
--------------------

- Every global route gives the worst 10% of the nets by slack the tracks first (``-critical_nets_percentage 10``,
  ``flow/pcu/global_route.tcl``, a404b4e).
- The ECO repairs slews with a 20% margin, and takes the fillers out before it reads the extraction.
- The pass starts from ``top_route_10``'s routed top, as ``TOP_ECO_PASSES=2`` does after the first pass.

Why
---

``top_route_10``'s ECO timed the path from ``u_tile0/out_valid`` to the enable of
``u_sout1/gen_entry[0].entry_gate`` at +20 ps or better, and the routed top read -145.8 ps: the new global route
gives the spine's tracks to whichever nets its rip-up order favours, and the long nets from the tiles to the scalar
output FIFOs, which cross the whole top, took the detours. The global router can rank nets by slack, but the flow never
asked it to. And 206 pins stayed over the slew limit, most at the inputs of long nets' repeaters, where the new route
ran longer than the placement estimate on which the repair had timed the new nets.

The run
-------

``build/top_z2``: a copy of ``top_route_10`` (``build/top_z``), its filled top as the pass's input, the ECO stage
(``flow/pcu/eco.tcl`` at a404b4e, 12 threads), the route stage's copy, the final report and the GDS. A first start
stopped with ``EST-0104`` at the repair, because the fillers were taken out after the extraction was read; the script
was fixed and the pass started again.

- Before the ECO: -145.8 ps setup, +8.9 ps hold with the extraction of the routed top. No far clock sink was left.
- Repair: 301 buffers in 925 nets and 40 cells resized for slews (955 found with the margin), 7 cells swapped to a
  faster threshold voltage for setup, 3 hold buffers; then +21.8 ps setup and +15.0 ps hold. A last slew repair found
  675 nets and changed none (traced below).
- Legalization: 518 cells new, moved or resized; 2,619 um of moves, at most 37.8 um; HPWL +0.1%.
- New global route, clock nets first, then the rest timing-driven: 0 overflow, 11:11. With its parasitics from a fresh
  load of the saved database: setup -10.6 ps (tns -84.9 ps), hold +14.5 ps; the worst path now from
  ``u_sout1/holding`` to the counter chain.
- Detailed route: 27,020, 6,703, 5,177, 756, 209, 17, 1, 1 and 0 violations after its nine passes, 73 minutes.

.. image:: top_route_11.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Sign-off
--------

``signoff run signoff/pcu.toml -j 8 --record`` in a worktree at ab4fc2b with ``build/pcu`` linked to the copy::

   SIGNOFF OPEN pcu (not signed off): 26 passed; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

- clocks pass: port skew 46.4 ps at SS, 48.0 ps at TT, 51.4 ps at FF (limit 58.8 ps), the latest
  ``u_passthrough/pt_in_credit``; clock slew 31.2 ps at TT (limit 60 ps).
- slack: hold is met at every corner in both modes, the worst +12.6 ps at FF; setup is met at TT (+183.8 ps) and FF,
  and misses by 48.7 ps at SS on 2 of 19,527 endpoints (67.9 ps in all).
- electrical: 143 pins over the 320 ps slew limit at SS, 118 at TT, 152 at FF, the worst 626 ps at ``wire4166/A``;
  none over the load limit.
- Routing, DRC, LVS, grid, IR (1.27% VDD, 1.19% VSS), power (174.12 mW), gate-level simulation, equivalence,
  mutants, levels and the rest pass. Cell area 7,398.4 um\ :sup:`2` (7,322.7), wire 1,295,666 um.
- The figures are recorded in ``runs/signoff.csv``.

Against ``top_route_10``:

==========================  ==================  ==================
figure                      top_route_10        top_route_11
==========================  ==================  ==================
setup at SS                 -145.8 ps, 63       -48.7 ps, 2
hold, worst corner          +11.0 ps (FF)       +12.6 ps (FF)
slow pins SS / TT / FF      206 / 100 / 95      143 / 118 / 152
==========================  ==================  ==================

The two setup misses are the same path as on ``top_route_10``. Its last net, from ``u_sout1/_6068_`` (now an AND3x2)
to the clock gate's enable, carries 37.9 fF and arrives at 389 ps of transition; the tile's output crosses the top
through four wire buffers in 302 ps. The gate stands with the entry's registers and the AND gate with the FIFO's
control logic, and no repair has split that net.

Own checks
----------

Run in the same worktree beside the sign-off, each with ``TOP_FLOORPLAN_DATABASE`` set to the routed top:

- ``check-reset``, ``scan-shift`` (16 chains, 31,960 of 31,960 scan flops; the tile's 2 chains, 3,163),
  ``clock-tree-tile``, ``check-top-floorplan`` (channels 11.928 to 11.976 um, 21.2% of the free core area) and
  ``flat-ir`` pass.
- ``clock-tree-top`` passes: tile registers -2.8 ps, FIFO macros -3.3 ps, axi_clk -25.4 ps against the clk registers
  at SS (limit 30 ps).
- ``exit-criteria`` passes: cross-lane setup +118.4 ps at SS and hold +51.6 ps at FF, bank read +718.8 ps and
  +60.8 ps, the tile's hold buffers 4.78%.
- ``flat-timing`` fails one row: setup -54.1 ps at SS on the sign-off's worst path (5.4 ps apart). Hold +11.1 ps at FF
  and every other row pass.
- ``make handoff HANDOFF_RUN=top_route_11`` wrote and read back the 18 views of both levels.

What is left
------------

- Setup on the two ``u_sout1`` entry gate enables, -48.7 ps at SS: a buffer or a larger driver on the enable net, or
  the AND gate placed beside the gate.
- 143 to 152 slow pins at each corner, most at the inputs of the repair's own repeaters on long nets. A probe on
  ``top_route_10``'s routed top traced why the last slew repair of each pass finds them and changes nothing: the
  resizer finds the violations on the extraction but plans its buffers on its own Steiner tree with the M6/M7 wire
  values of ``flow/pcu/layer_rc.tcl``, while the routed nets run 1.5 to 3 times longer, mostly on M2 to M5 round the
  tiles, so its model puts them under 320 ps (one net: 589 ps routed, 130 ps in its model). With global route
  parasitics only, no detailed route: ``global_route -resistance_aware`` alone left 300 slow pins against 698, and with
  a per-net repair that scales each net's wire R and C to its extraction, 187. Neither is in the flow yet.
- The repair's own check also counts the tiles' input pins (485 of them over 320 ps on ``top_route_10``, up to
  695 ps at ``u_tile0/xlane_in3[2]``), which the sign-off does not, because the tile's view gives its inputs no
  transition limit and its arcs do not depend on the input transition. Those transitions are timed nowhere; not
  resolved.
- Each ECO pass costs a whole global and detailed route, about 90 minutes; a third pass was not run.
- The flow from synthesis with the corrected tile views (``top_grt_19``, ``build/top_a``) reached its detailed route
  and was stopped to free memory; at its global route after the repair it read -78.4 ps setup and +13.7 ps hold.
