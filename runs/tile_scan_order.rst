Tile scan chains by clock gate
==============================

The first S = 3 run through global route needed 3,313 hold buffers, 6.1% of the cell area against the 8% allowed. We
traced each hold buffer to the pin it feeds::

   hold buffers driving SI 1608 D 530 other (chains of buffers) 1175

So about two thirds of them guard the scan path, where each flop's QN drives the next SI with no logic. The chains were
cut by location only, so neighbours often hung on different clock gates, and the tree's 110 ps of hold skew between
gated branches fell straight onto those paths.

Fix
---

``scan_stitch`` in ``flow/common/scan.tcl`` now groups the flops by the clock net that reaches them after global
placement (21 nets: 20 clock gates and the free clock), takes the groups west to east by their centre, orders each in
serpentine bands as before, and cuts the sequence into two equal chains. We ran the same RTL (commit 9be0e22, S = 3)
and flow settings as the first run under a separate variant, with only this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location
     - Chains by clock gate
   * - Hold endpoints short of the margin after the tree
     - 2,471
     - 2,129
   * - Hold buffers after the tree and global route
     - 3,313
     - 2,348
   * - Hold buffer area (share of cell area)
     - 241.5 um\ :sup:`2` (6.1%)
     - 171.2 um\ :sup:`2` (4.4%)
   * - Hold buffers feeding SI, D, or another hold buffer
     - 1,608, 530, 1,175
     - 1,265, 551, 532
   * - Cells and cell area at global route
     - 32,101 and 3,999 um\ :sup:`2`
     - 31,130 and 3,928 um\ :sup:`2`
   * - Placed WNS, SS (ps)
     - 5.9
     - 3.3
   * - WNS and TNS at global route, SS (ps)
     - -8.2, -22.2
     - -20.0, -41.7
   * - Hold WNS at global route (ps)
     - 14.9
     - 14.0
   * - Global route overflow
     - 0
     - 0

The worst setup path at global route is the same in both runs, ``scan_en`` into a clock gate's SE pin, and exists only
in the flow's constraints (``scan_en`` is held low in ``func`` and the clock is 10 ns in ``shift``)::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: gen_stage[1].stage.internal_gate.icg

The gate sits high in the tree, at 144 ps against about 282 ps at the flops, so it checks its SE 138 ps earlier than the
flops' mean arrival that the 700 ps budget counts from. Setup repair at global route left it at -2 ps, and the hold
repair that follows left it at -20 ps. The change is kept, and the base flow was run again with it.

We have not traced where the remaining 1,265 buffers on SI pins sit. Those on D pins were not expected to change, and
did not.

The placement picture of the variant (``tile_scan_order.png``) looks the same as the first run's, since the chains are
stitched after global placement.

.. image:: tile_scan_order.png
   :width: 400

Not checked
-----------

Shift-mode timing was not run, and the chains were not simulated. Nothing was detailed-routed.
