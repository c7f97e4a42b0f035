tile_route_2: tile signed off
=============================

``make tile-final`` rebuilt the tile from synthesis with three changes against ``tile_route_s3``: the VSS straps start
0.54 um into the core, so both nets reach the east edge (15 VSS and 14 VDD straps); the flow's repair aims at 290 ps
instead of the library's 320 ps transition limit; and each scan chain ends on a buffer of its own. The views were
written from the routed tile one corner a session, ``make top-floorplan`` wrote the via stack landings for the new
straps (145 points), and the whole sign-off run gave::

   PASS  slack        30 of 30 items passed
   PASS  electrical   14 of 14 items passed
           slew/func/SS: 0 pins over; worst gen_stage[0].stage.operand[91]$_DFF_P_/SI 0.2929 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.42943 % (at most 0.5), 3.01 mV at output689 (77.517, 15.93)
           drop/VSS: 0.38643 % (at most 0.5), 2.71 mV at clkbuf_leaf_12_gen_stage[1].stage.fu.clk (64.206, 43.74)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pcu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

The figures were first written with ``--record`` and the run repeated without it. A second build from the same
committed files (the abstract target found a stage input changed and rebuilt the tile) gave a byte-identical
``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_s3
     - tile_route_2
   * - Setup slack, sign-off
     - +3.4 ps
     - +5.8 ps
   * - Hold slack, sign-off
     - +11.8 ps
     - +9.1 ps
   * - Slow transitions at SS
     - 58 pins up to 342 ps
     - none, worst 293 ps
   * - IR drop, VDD and VSS
     - 0.39% and 0.68%
     - 0.43% and 0.39%
   * - Hold buffers (``make tile-cells``)
     - 4.36%
     - 4.78%
   * - SLVT share
     - 15.97%
     - 15.72%
   * - Power, workload
     - 11.15 mW
     - 11.10 mW

The worst path of each class on the routed tile, at SS with its extracted parasitics
(``flow/pcu_tile/report_paths.tcl`` on ``6_final.odb``), covers DR-9::

   FU first cycle        8.0  gen_stage[1].stage.operand[24]$_DFF_P_/QN -> gen_stage[1].stage.fu.leading_zeros_q[1]$_DFF_P_/D
   FU second cycle       5.8  gen_stage[0].stage.fu.take_plus_one_q$_DFF_P_/QN -> gen_stage[1].stage.bank.xlane[14]$_DFF_P_/D
   bank read           718.8  gen_stage[0].stage.bank.entries[80]$_DFF_P_/QN -> gen_stage[0].stage.operand[48]$_DFF_P_/D
   cross-lane in       358.4  xlane_in2[76] -> gen_stage[2].stage.operand[76]$_DFF_P_/D

VDD is now worst at the east edge, where its last strap ends 3.24 um short of the core's edge. ``make scan-shift-tile``
flushed both chains (1,581 and 1,582 flops). ``make flat-ir`` put the top's grid over the tile (M8 and M9 stripes and
their via stacks, fed from M9) and read 0.55% on VDD and 0.52% on VSS for ``u_tile0``, up to 0.59% on VDD for
``u_tile2``, within the 2% that both levels share; the stack above the tile adds about 0.12% to 0.16% at the worst cell.

.. image:: tile_route_2.png
   :width: 400

Not checked in this run: the tile inside the top's flat timing, which needs the routed top.
