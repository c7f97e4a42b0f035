Tile trial synthesis: choice of S
=================================

The number of stages per lane is set within 3 to 5 so that a placed tile comes nearest the 28,000 cells that the unit's
area estimate allows per tile. We synthesized the tile at S = 3, 4 and 5 from the RTL at commit 781c0fd, each from a
copy of ``rtl/`` and the design description with only ``pcu_pkg::STAGES`` changed, with ``make tile-synth
TILE_RTL=... TILE_DESIGN=... TILE_VARIANT=trial_sN``. The flow settings are those of ``flow/pcu_tile/config.mk`` at
commit 8b87e3f: 850 MHz at SS, LVT, RVT and SLVT with LVT first, no adder map, ``-noabc`` and DFFHQx4 barred. S = 3 and
S = 4 were then placed with ``make tile-place``, and S = 5 was not.

Results
-------

Yosys' own counts, from ``synth_stat.txt``::

   S = 3     25367  3.1E+03 cells     Chip area for module '\pcu_tile': 3097.929240
   S = 4     32608 3.99E+03 cells     Chip area for module '\pcu_tile': 3988.927620
   S = 5     40384 4.95E+03 cells     Chip area for module '\pcu_tile': 4947.664680

.. list-table::
   :header-rows: 1

   * - S
     - Cells after synthesis
     - Area after synthesis (um\ :sup:`2`)
     - Flops
     - Cells placed (logic and taps)
     - Area placed (um\ :sup:`2`)
     - Outline (um)
     - Placed utilization
     - WNS placed, SS (ps)
   * - 3
     - 25,367
     - 3,098
     - 2,977
     - 26,014 (25,202 and 812)
     - 3,340
     - 75.24
     - 62.7%
     - -5.8
   * - 4
     - 32,608
     - 3,989
     - 3,841
     - 33,963 (32,886 and 1,077)
     - 4,339
     - 85.09
     - 63.2%
     - -51.7
   * - 5
     - 40,384
     - 4,948
     - 4,705
     - not placed, about 41,400 by the ratio of S = 3 and 4
     -
     -
     -
     -

Each stage adds about 7,500 cells and 930 um\ :sup:`2`, and the rest of the tile (input register, configuration and
output register) is about 3,000 cells. Placement adds port and repair buffers and the tap cells, and the scan swap adds
7% of area, but timing-driven global placement first removes the buffers that synthesis inserted, so a placed tile has
2.6% more cells than its netlist.

Decision
--------

S = 3 comes nearest: 26,014 placed cells, 7% under 28,000. S = 4 places 33,963 cells, 21% over, and S = 5 would be
about 48% over, so no value in the range falls short of the estimate. The 28,000 cells correspond to about S = 3.3. We recommend S = 3 to the owner of
``pcu_pkg``.

At S = 3 an eight-lane sum still fits (partners *i* xor 1, *i* xor 2 and 7 - *i*), but a dot product, which needs a
fourth stage for the multiply, takes a second pass. If that is not acceptable, S = 4 is the choice and the unit's cell
estimate becomes about 8 x 34,000 plus the top, 289,000 instead of 241,000.

Timing at placement
-------------------

At S = 3 both FU cycles are just short at placement, with ideal clocks, 5% derates and 35 ps uncertainty, and every other
class has hundreds of picoseconds to spare. ``make tile-paths`` reports at the slow corner::

   FU first cycle       -3.4  gen_stage[0].stage.operand[23]$_DFF_P_/QN -> gen_stage[0].stage.fu.magnitude_q[16]$_DFF_P_/D
   FU second cycle      -3.6  gen_stage[0].stage.fu.magnitude_q[25]$_DFF_P_/QN -> gen_stage[1].stage.bank.xlane[10]$_DFF_P_/D
   bank read           770.8  gen_stage[1].stage.bank.entries[85]$_DFF_P_/QN -> gen_stage[1].stage.operand[53]$_DFF_P_/D
   cross-lane in       387.9  xlane_in2[53] -> gen_stage[1].stage.operand[53]$_DFF_P_/D
   cross-lane out       85.9  gen_stage[0].stage.bank.xlane[7]$_DFF_P_/QN -> xlane_out[7]
   issue word          338.7  in_valid -> gen_stage[0].write_valid$_SDFF_PN0_/D
   result words        284.4  out_valid$_SDFF_PN0_/QN -> out_valid
   wns max -5.81
   tns max -36.47

The worst first-cycle path starts at an operand register, whose scan flop takes 109 ps to its QN at fanout 9, and runs
through 27 gates of the FMA's alignment and carry-save merge into the internal register, with two placement buffers on
the way. The worst second-cycle path runs from the internal register through normalize and round into the next stage's
bank and cross-lane register. The placed WNS of -5.8 ps is well inside the -59 ps allowed at this stage, and the
setup repair after the clock tree is expected to close it.

At S = 4 the tile is 85 um square and the paths between stages get longer. The worst is a second-cycle path from stage
2's internal register to stage 3's cross-lane register, at -51.7 ps (TNS -3.5 ns), still inside -59 ps::

   FU first cycle      -13.4  gen_stage[2].stage.operand[24]$_DFF_P_/QN -> gen_stage[2].stage.fu.magnitude_q[17]$_DFF_P_/D
   FU second cycle     -51.7  gen_stage[2].stage.fu.magnitude_q[49]$_DFF_P_/QN -> gen_stage[3].stage.bank.xlane[3]$_DFF_P_/D
   bank read           781.4  gen_stage[2].stage.bank.entries[75]$_DFF_P_/QN -> gen_stage[2].stage.operand[75]$_DFF_P_/D
   cross-lane in       378.2  xlane_in2[123] -> gen_stage[3].stage.operand[27]$_DFF_P_/D
   cross-lane out      110.6  gen_stage[3].stage.bank.xlane[2]$_DFF_P_/QN -> xlane_out[98]

The placement picture (``tile_trial_s3_place.png``) shows the flops of stage 0 (blue), 1 (orange) and 2 (green) from
the spine edge southwards, the issue word and configuration registers along the spine edge (teal and purple) and the
output register at the south end of the east edge. Logic is grey and the M5 straps are drawn over it.

.. image:: tile_trial_s3_place.png
   :width: 400

The S = 4 placement (``tile_trial_s4_place.png``, stage 3 in red) has the same order from north to south.

.. image:: tile_trial_s4_place.png
   :width: 400

Not checked
-----------

S = 5 was not placed. Neither trial went through the clock tree, hold repair or routing, and the shift mode was not
timed, so hold buffers, which will add cells, are not in these counts.
