top_route_10: the ECO on top_route_9 with the tile's corrected timing view
==========================================================================

The tile's timing view was fast
-------------------------------

``make flat-timing`` on ``top_route_9`` read -121.7 ps at SS from ``u_tile7/out_valid`` to the enable of
``u_sout0/gen_entry[13].entry_gate``, while the top's own timer, with the tile as its Liberty view, read about -25 ps
on the same path. Timed both ways with the flow's SPEF of the top, every stage outside the tile agreed to 0.1 ps
(top wires, capture clock, CRPR 16.7 ps, the ICG's setup, the derates), and the whole 97 ps lay in the tile's
clock-to-``out_valid`` arc::

   stage                                       flat      top with the tile's view
   clock at u_tile7/clk                        440.9     440.4
   tile clock pin to wire5054/A                403.0     308.6   (the view's arc: 307.0 ps at 4.7 fF)
   ENA arrival                                1685.3    1588.3
   slack                                      -121.7     -24.8

``flow/pcu_tile/abstract.tcl`` called ``extract_parasitics`` on the routed tile and then ``write_timing_model``; the
extraction never reached the timer, so 31,078 of the tile's drivers had no wires when the view was written
(``report_parasitic_annotation`` in the same session). The same steps with the extraction written out and read back
give the tile-alone figures for this path (insertion 212.7 ps, 410.1 ps to ``wire5054/A``). The view also carried the
tile constraints' 1.05/0.95 derate, which the top's constraints apply again.

The script now writes the extraction out and reads it back, stops when a driver with a net has no parasitics, and
removes the derates before it writes the view; the top's hand-off view is also written without derates. Against the
old view at SS (first table point of each arc):

===========================  ======  ======  ========
arcs                         min     median  max
===========================  ======  ======  ========
clock to output, rise        +29.3   +35.9   +81.4 (``out_valid``)
input setup                  -28.4   -10.3   +46.7
input hold                   -19.2   +18.1   +36.4
clock tree path, max rise    +28.7 (190.0 to 218.7 ps)
===========================  ======  ======  ========

The check stopped the old form of the script with 30,252 drivers without parasitics. The top's clock tree balances
each tile pin with the tile's own insertion of 211 ps measured on its SPEF (``flow/pcu/clock_balance.tcl``), not with
the view's clock tree path, so the tree is unchanged by the fault. Every earlier sign-off of the top read the fast view,
so its setup figures on paths from the tiles were optimistic by about 30 to 100 ps and its hold figures at the tile
inputs by up to 37 ps.

Far clock sinks
---------------

On ``top_route_9`` the clock slew check failed on ``u_sout1/read_pointer[3]`` and ``[4]`` (83.8 ps at TT), and the
port skew check on ``u_passthrough/pt_in_credit`` and ``north_valid``. All four hang on one net, from a BUFx12 wire
buffer at (334.8, 217.1) um: the two passthrough registers 16 um away, the two read pointers 86 and 93 um away beside
the ``u_sout1`` entries. The ECO now moves every register more than 60 um from its leaf driver to the nearest leaf of
the same clock within 20 um, a leaf that drives registers alone (the first form also took nets that feed balance
buffers, and put a read pointer on one 170 ps earlier than its neighbours). The two moved nets lose their wires, so
the repair times them on the placement estimate; with their wires kept and the extraction loaded the estimator stopped
the repair (``EST-0104``). On ``top_route_9``'s routed top it moves exactly the two read pointers, to a leaf 8 and
16 um away, and ``pt_in_credit``'s clock comes 12.2 ps earlier at SS.

The run
-------

``build/top_z``: a copy of ``top_route_9`` (``build/top_y``), then the ECO stage on its routed top
(``flow/pcu/eco.tcl`` at 151935f with ``ECO_SETUP_MARGIN=20``, 12 threads, the tile's corrected views), then the
route stage's copy, the final report and the GDS. The flow at a404b4e makes this pass with ``make top-final TOP_ECO=1``
from ``top_route_9``'s databases, but its timing-driven global route and slew margin are newer than this run. A first
form of the ECO, with the old tile view, reached its detailed route and was stopped when the view's fault was found.

- With the corrected view the routed top read -116.3 ps setup and -22.3 ps hold before the ECO (-83.6 ps with the
  old view). The far clock sinks moved as above.
- Repair, on the extraction for unchanged nets: 179 buffers in 408 nets over the slew limit, 1 buffer, 9 cells
  resized and 1 pin swap for setup (186 endpoints), 10 hold buffers; then +20.5 ps setup and +15.0 ps hold. A last
  slew repair found 260 nets over the limit and changed none.
- Legalization: 960 cells new, moved or resized; 1,942 um of moves, at most 25.5 um; HPWL unchanged to 0.1%.
- New global route, clock nets first: 0 overflow, 11:39. Detailed route: 27,245, 6,457, 5,071, 407, 44, 16, 14 and 0
  violations after its eight passes, 69 minutes.

.. image:: top_route_10.png
   :width: 600

The routed top (``6_final.def``), drawn by ``flow/pcu/picture.py``.

Sign-off (``signoff run signoff/pcu.toml -j 4`` in a worktree at 88ddeae with ``build/pcu`` linked to the copy; not
recorded)::

   SIGNOFF FAIL pcu (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

- clocks: every item passes; the check fails only because ``signoff/pending`` still lists it. Port skew 47.4 ps at SS,
  49.0 ps at TT and 52.4 ps at FF (limit 58.8 ps; ``top_route_9``: 63.6, 63.5 and 66.1 ps), the latest still
  ``u_passthrough/pt_in_credit``, 17.8 ps earlier at SS; clock slew 32.3 ps at TT (83.8 ps).
- slack: hold is met at every corner and in both modes, the worst +11.0 ps at FF (-22.3 ps), and so is the output hold
  at ``scan_out[10]``. Setup -145.8 ps at SS on 63 endpoints (1.91 ns in all) from ``u_tile0/out_valid`` to the
  enable of ``u_sout1/gen_entry[0].entry_gate``: the net from the tile's output crosses the top through three BUFx16f
  wire buffers (119.5 and 159.6 ps on two of its stages), and an AND3x1 drives the gate's enable with 33.4 fF at
  375 ps. The ECO had timed this path at +20 ps or better; its new global route took another detour.
- electrical: 206 pins over the 320 ps slew limit at SS, 100 at TT and 95 at FF (396, 117, 119), the worst 599 ps at
  ``load_slew5490/A``; none over the load limit.
- record: the setup and hold slack moved beyond the recorded figures' tolerance, setup with the corrected view.
- Routing, DRC, LVS, grid, IR (1.27% VDD, 1.17% VSS), power (173.69 mW), gate-level simulation and the rest pass.
  Cell area 7,322.7 um\ :sup:`2` (7,215.2).

Own checks in the same worktree: ``check-reset``, ``scan-shift`` (16 chains, 31,960 scan flops),
``clock-tree-tile``, ``check-top-floorplan`` and ``flat-ir`` pass. ``clock-tree-top`` passes: tile registers
-2.0 ps, FIFO macros -3.2 ps, axi_clk -27.8 ps against the clk registers (limit 30 ps). ``exit-criteria`` passes:
cross-lane setup +107.3 ps at SS, bank read +718.8 ps, the tile's hold buffers 4.78%. ``flat-timing`` fails one row,
setup -151.1 ps at SS on the sign-off's worst path; with the corrected view the two now agree within 5.3 ps (97 ps
apart before), the rest being the ideal clock transition at which the view was characterised. Its hold rows pass
(+11.0 ps at FF).
