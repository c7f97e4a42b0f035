top_route_12: a third ECO pass, with a per-net slew repair, a resistance-aware global route and tile inputs limited
=====================================================================================================================

Changes, in this run
--------------------

- The sign-off constraints limit every pin to 320 ps (``set_max_transition`` in both modes, 5db1a29). The tile's
  timing view gives its inputs no limit, so until now no check timed the transitions that the top delivers to the
  tiles. On ``top_route_11`` the electrical check then reads 542 / 463 / 486 pins over at SS / TT / FF (143 / 118 /
  152 before), the worst 753 ps at ``u_tile7/xlane_in2[24]``.
- The ECO repairs each net that keeps a pin over the limit after its ``repair_design`` on its own, with the wire
  values scaled to the net (``repair_long_wires``, ``flow/pcu/repair_common.tcl``); every global route is
  resistance-aware; the setup margin is 50 ps (80f3921).
- A second slew round on the parasitics of a first new global route (``ECO_SLEW_ROUNDS=2``). In this run it did
  nothing useful (below); the fix came after it (481df3b).

Why
---

``top_route_11`` ended each ECO pass with 118 to 152 pins over the limit that its last ``repair_design`` found and
left, because the resizer plans buffers on its own Steiner tree with the M6/M7 wire values while the routed nets run
1.5 to 3 times longer on M2 to M5; and its setup lost 70 ps from the repair (+21.8 ps on the extraction) to the routed
top (-48.7 ps).

The run
-------

``build/top_z3``: a copy of ``top_route_11`` (``build/top_z2``), its filled top as the pass's input, the ECO stage
(``flow/pcu/eco.tcl`` at 80f3921, 12 threads), the route stage's copy, the final report and the GDS. A first start
stopped in the second round with a segmentation fault in the global router's incremental mode (``addDirtyNet``,
called from ``repairNet``); the second round was changed to repair on the placement estimate, and the pass started
again.

- Before the ECO: -48.7 ps setup, +2.1 ps hold on the extraction.
- Repair: ``repair_design`` 77 buffers in 727 nets and 4 cells resized (729 slew violations with the 20% margin),
  setup on 39 endpoints (6 cells resized), 6 hold buffers; a last ``repair_design`` found 667 and changed none. Of the
  504 pins then over the limit, the per-net repair took 277 nets and inserted 288 buffers; then +52.1 ps setup and
  +15.0 ps hold.
- Legalization: 435 cells new, moved or resized; 7,258 um of moves, at most 42.4 um; HPWL +0.5%.
- First new global route, clock nets first, resistance-aware and timing-driven: 0 overflow, 19:49 (11:11 without
  ``-resistance_aware`` on ``top_route_11``). 184 pins over the limit on its parasitics, tile inputs included.
- Second round: 141 nets taken, and the resizer found 1 violation in them. On the placement estimate,
  ``set_wire_rc`` does not estimate a net again, so each net kept its unscaled wire. The second global route
  (21:05) read 183 pins. The fix (each net estimated again) came after this run.
- With the saved global route read afresh (``flow/pcu/report_grt.tcl``): setup +13.1 ps, hold +8.6 ps, 183 pins over
  the limit, 140 of them tile inputs, the worst 806 ps at ``u_tile3/in_scalar[127]`` (``top_route_11``'s ECO:
  -10.6 ps).
- Detailed route: 21,130, 5,879, 4,530, 700, 199, 116, 48, 22, 10 and 10 violations after its ten passes, 107 minutes
  (73 on ``top_route_11``); its eighth pass alone took 15 minutes. The 10 left lie on six nets at the east edge of
  ``u_sout1`` (x = 408 um).

.. image:: top_route_12.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Sign-off
--------

``signoff run signoff/pcu.toml -j 6 --record`` in a worktree at ee620e7 with ``build/pcu`` linked to the copy::

   SIGNOFF FAIL pcu (not signed off): 25 passed; failed: routing, slack; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

- slack is met at every corner in both modes: setup +34.3 ps at SS, +218.3 ps at TT, +277.7 ps at FF; hold +22.6 ps
  at SS, +13.6 ps at TT, +5.5 ps at FF. The check failed only because its pending row had nothing left to hold; the
  row is removed (9bbd26d).
- routing fails on the router's 7 markers left near ``u_sout1`` (end-of-line and spacing on M2 between
  ``u_sout1/_2889_`` and ``u_sout1/_2892_``, and two M3 spacings to VSS). DRC and LVS pass.
- clocks pass: port skew 43.8 ps (limit 58.8 ps), clock slew 32.1 ps at TT (limit 60 ps).
- electrical: 135 pins over the 320 ps limit at SS, 114 at TT, 113 at FF, tile inputs included; the worst
  735 ps at ``wire5217/A`` and 708 ps at ``u_tile3/in_scalar[127]``. At SS 101 of them are tile input pins, 25 the
  inputs of the repair's repeaters, 10 in ``u_sout0``/``u_sout1``. None over the load limit.
- IR 1.27%, power 173.67 mW, cell area 7,522.0 um\ :sup:`2`, wire 1,242,854 um. Gate-level simulation, equivalence,
  mutants, coverage, bench, crossings, grid, macros and the rest pass.

The same sign-off again, at 9a03160 with the pending rows brought up to date (``pcu:slack`` removed, ``pcu:routing``
added), recorded in ``runs/signoff.csv``::

   SIGNOFF OPEN pcu (not signed off): 26 passed; open: routing, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

Against ``top_route_11``, both read with the tile inputs limited:

==========================  ==================  ==================
figure                      top_route_11        top_route_12
==========================  ==================  ==================
setup at SS                 -48.7 ps, 2         +34.3 ps
hold, worst corner          +12.6 ps (FF)       +5.5 ps (FF)
slow pins SS / TT / FF      542 / 463 / 486     135 / 114 / 113
router violations           0                   7
==========================  ==================  ==================

Own checks
----------

Run in the same worktree beside the sign-off, each with ``TOP_FLOORPLAN_DATABASE`` set to the routed top; all pass:

- ``check-reset``, ``scan-shift``, ``clock-tree-tile``, ``check-top-floorplan`` (21.5% of the free core area),
  ``flat-ir``.
- ``clock-tree-top``: clk registers 388.6 to 633.3 ps (mean 590.3), FIFO macro clock pins mean 600.6 ps, tile
  registers mean 598.9 ps, axi_clk registers mean 585.3 ps at SS.
- ``flat-timing`` passes for the first time: setup +5.9 ps at SS (inside ``u_tile0``, from the first stage's
  ``take_plus_one_q`` to the second stage's cross-lane register), hold +22.6 ps at SS and +5.5 ps at FF; cross-lane
  +239.5 ps setup at SS and +131.6 ps hold; bank read +718.8 ps.
- ``exit-criteria``: cross-lane and bank read as above, the tile's hold buffers 4.78%.
- ``make handoff HANDOFF_RUN=top_route_12`` wrote and read back the 18 views of both levels.

What is left
------------

- The router's 7 markers, listed in ``signoff/pending``. ``flow/pcu/eco_reroute.tcl`` (9bbd26d) took the six nets'
  wires out of a copy (``build/top_z6``) and ran the detailed router again with every other wire kept. Its first pass
  took 18 minutes and 3 hours 16 minutes of processor time, as much as a first pass on the unrouted top, and ended
  with 863 violations; the run was stopped in its second pass for want of time in the session, so the stage has not
  yet been seen to end.
- The slews at the tile inputs. The nets are long and resistive: ``u_tile3/in_scalar[127]`` is driven by a BUFx16f in
  the spine and reaches four tiles over 143 um of half-perimeter with 69 fF of wire, 806 ps at the far pins on the
  global route. The per-net repair read the nets' resistance as 0 on the global route's parasitics
  (``rsz::sum_parasitic_network_resist``) and so kept the M6/M7 resistance, and the resizer's own limit check did
  not see the tile inputs while the view gave them no limit. Both are changed after this run (ee620e7: the views'
  inputs are limited to 320 ps, and the resistance comes from the route guides).
- A pass with those changes (``build/top_z5``, the same input) read +27.8 ps setup, +8.6 ps hold and 158 pins over
  the limit (128 tile inputs) at its second global route, where its second round had inserted 133 buffers in 129
  nets (170 pins after the first). Its detailed route was stopped unfinished for want of time in the session
  (``top_grt_22`` in ``runs/runs.csv``).
