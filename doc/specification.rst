Flensburg-PCU specification
===========================

Flensburg-PCU is the pattern compute unit of our reconfigurable dataflow training accelerator. The chip carries 640 of
them, interleaved with as many memory units, and every one is the same hardened block. A unit takes in vectors of eight
32-bit lanes from the fabric, runs each vector through a short SIMD program that is configured once per program, and
sends out one result vector a cycle for as long as its links hold credits.

We build it on ASAP7 at 850 MHz as a two-level hierarchy. The top level ``pcu`` holds the FIFOs, issue, configuration,
output and pass-through logic, and eight FIFO macros. The eight lanes are eight copies of one hardened lane tile
``pcu_tile``, placed as a 4 x 2 array.

Everything seen at the ports and registers, with every latency and the arithmetic, is defined in Flensburg-PCU
interface. Outlines, macro and pin placement and the tile's port budgets are in Flensburg-PCU floorplan.

Data flow
---------

Vectors arrive on ``vin0`` and ``vin1`` and scalar words on ``sin0`` to ``sin3``, all on the west edge. Each input is
registered and then written into its FIFO. A vector FIFO holds 64 entries of 256 bits in four SRAM macros, and a scalar
FIFO holds 8 entries of 32 bits in flops.

The issue unit pops one entry from every FIFO that the program reads and captures the issue word in the issue register.
Tile *i* takes lane *i* (32 bits) from each vector entry, so 64 bits of the issue word are distinct per tile. The four
scalar heads and the two index words (192 bits) are shared by all tiles and run along the spine, the channel between the
two tile rows. Each tile carries its lane through *S* stages. The output unit in the east band then forms ``vout_data``
from each lane's first result word, and each scalar output from one configured lane.

The credit of a vector that reaches an empty FIFO returns well inside the required five cycles. Flensburg-PCU interface,
Data flow and latencies, follows one vector cycle by cycle.

Issue
~~~~~

Issue is the only place in the unit that waits. A vector is issued when a program is running, every FIFO that the
program reads is non-empty, the vector output (if enabled) holds a link credit, and each enabled scalar output has a
free slot in its output buffer. Issue reserves that credit and those slots. Once a vector has entered the lanes it can't
be held up anywhere, so there is no global stall. The only control signal that fans out to the eight tiles is the valid
bit of the issue word.

Vector FIFO data comes out of the macro one cycle after the read address. The shared fields (scalar heads and index
words) are therefore delayed by one cycle to meet it in the issue register.

Program control
~~~~~~~~~~~~~~~

The counter chain has six nested 32-bit levels, each with a trip count and a stride. Level 0 advances on every issue. A
level wraps when its iteration count reaches its trip count, not when its value reaches some bound, so a stride of zero
or a value that overflows 32 bits can never keep it from wrapping. When the outermost enabled level wraps, issue stops.
Two configured levels supply the index words that travel with each vector.

The unit is busy from start until issue has stopped and nothing is left in the lanes, the output register or the scalar
output buffers. We track this with an in-flight count that rises at issue and falls at output. Done waits for busy to
clear, and a start or a configuration write while busy is refused with SLVERR, because a change of stage configuration
under a vector that is still in the lanes would corrupt it, and a change of the output enables would strand reserved
credits. A stop bit is accepted while busy. It ends issue at once and lets the lanes drain, so a program that waits on
an input that never comes can be ended without a reset.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk``, while the configuration and status registers sit on ``clk``. A write crosses to
``clk`` as a toggle of a request bit and is answered by a toggle in the other direction, so it is applied exactly once
whatever the phase of the two clocks. Stage configuration goes to the tiles on a registered broadcast bus
(``cfg_valid``, ``cfg_addr``, ``cfg_data``), and every tile keeps its own copy. The register map and the outcome of
every request are in Flensburg-PCU interface, Configuration registers.

Output
~~~~~~

``vout_data`` has no buffer. It leaves under the credit that issue reserved, so its receiver must grant at least
3\ *S*\ +9 credits for the unit to run at one vector per cycle. A 64-entry vector FIFO in the memory unit downstream is
plenty.

Each scalar output has a 24-entry buffer in flops (33 bits with valid). Issue reserves a slot there rather than a link
credit, and the buffer sends under its link's own credits. 24 entries cover the lane latency of 3\ *S*\ +9 cycles up to
*S* = 5, so a scalar output also runs at one word per cycle into an 8-entry receiver.

Lane tile
---------

Each tile carries one lane through *S* stages. *S* is the package constant ``pcu_pkg::STAGES``, planned at 4 and set
to 3 at trial synthesis. The tile has no parameter that the top overrides, so all eight tiles are one GDS and
are configured alike. The tile input register captures the issue word and the configuration bus right at the tile
boundary.

Stages
~~~~~~

Stage *s* contains function unit FU *s* and, beside it, bank *s* of six 32-bit entries in flops. FU *s* takes its
operands from bank *s* and from the partners' bank *s*, and writes its result into bank *s*\ +1. The last function unit
writes the tile output register instead.

- Bank *s* has three operand read ports (6:1 each) for FU *s*, and one cross-lane read port that feeds the stage's
  cross-lane register.
- Bank *s*\ +1 has two write ports. One takes the result of FU *s*, the other a copy of every entry of bank *s*. The
  result wins on its destination entry.
- Bank 0 is loaded from the tile input register, each entry taking the issue word field that the ``LOAD`` word names. No
  function unit comes before bank 0, so its result port is not built.
- Operand select chooses, for each of the three operands, a bank read port, the cross-lane register of one of the four
  partners, the stage's 32-bit immediate, or zero.

A bank read through operand select into the FU input register takes one cycle. The FU needs two more cycles to its
result (its internal register, then the bank write), so every operation takes three cycles per stage. The copy of bank
*s* passes through two delay registers so that the copy and the result land in bank *s*\ +1 together. A stage therefore
holds three vectors at once, in three register ranks:

.. list-table::
   :header-rows: 1

   * - Rank
     - Registers
   * - 1
     - FU *s* input register, first copy delay
   * - 2
     - FU *s* internal register, second copy delay
   * - 3
     - Bank *s*\ +1 and its cross-lane register

The cross-lane register captures the selected entry's new value on the same edge as the bank. A partner's operand select
thus sees the same vector's value that the local read ports see, one cycle after the bank write.

Cross-lane partners
~~~~~~~~~~~~~~~~~~~

The lanes are placed as a snake:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Column (west to east)
     - 0
     - 1
     - 2
     - 3
   * - Row 0
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - Row 1
     - lane 7
     - lane 6
     - lane 5
     - lane 4

Lane *i* reads the cross-lane registers of lanes *i* xor 1, *i* xor 2, 7 - *i* and *i* - 1 (mod 8). With the snake, *i*
xor 2 is two tiles away and every other partner is adjacent. Lane 2, for example, has partners 3, 0, 5 and 1. Lanes 3
and 1 sit beside it, lane 5 sits across the spine and lane 0 is two columns west.

An eight-lane sum takes three stages. Stage 0 adds partner *i* xor 1, stage 1 adds partner *i* xor 2 (which now holds a
pair sum), and stage 2 adds partner 7 - *i* (which holds the other group of four). Every lane ends up with the total, so
a reduction fits even at *S* = 3. A dot product needs one more stage in front for the multiply. The one-lane shift is a
rotation through partner *i* - 1.

Function unit
~~~~~~~~~~~~~

The function unit does FMA (BF16 times BF16 plus FP32), FADD and FSUB through the FMA's adder, wrapping integer add and
subtract, FP and integer compare, min and max, bitwise logic, and a pass operation for moves and shifts. The BF16
product is exact and the sum is rounded once into FP32. Subnormals flush to zero with their sign, and every NaN result
is 0x7FC00000. The exact rules, including where the flush happens relative to rounding, are in Flensburg-PCU interface,
Function unit.

The work is split over the two internal cycles as follows.

- First cycle: the BF16 significand product in carry-save form, alignment of the FP32 addend, a 3:2 merge of the two,
  the carry-propagate add and leading-zero anticipation.
- Second cycle: normalize, round, special cases, result select and the bank write.

Results
~~~~~~~

Each of the tile's two result words takes the last function unit's result or a configured entry of the last bank,
delayed to match. Both leave the tile output register with one valid bit.

Pass-through
------------

The fabric's 514-bit vector link (512 data bits and valid southbound, credit northbound) enters on our north edge and
leaves on the south edge. We carry it in two register stages with a fixed latency of two cycles in each direction. Stage
1 sits in the north band and stage 2 in the south band, about 230 um apart on M7. The data registers are gated by valid
and the pass-through holds no credits of its own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10.0 ns
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 2.352 ns (425 MHz)
     - 10.0 ns

Both clocks come from the chip's clock generator with rising edges aligned at time zero. The AXI period is written as
exactly twice the core period. Rounding 425 MHz gives 2.353 ns, which is no longer half the core clock, and the timer
would then time the paths between the clocks against edges only picoseconds apart. Because the clocks are related, paths
between them are timed as ordinary synchronous paths and no synchronizer is used. The unit has no asynchronous clock.

The ``clk`` and ``axi_clk`` trees are built separately and must be balanced for the paths between them. The tile's clock
pin is driven earlier by the tile's own insertion delay, so that top registers, tile registers and macro clock pins see
the same arrival.

At the slow corner, the mean clock arrival at the tile registers, at the FIFO macros' clock pins and at the ``axi_clk``
registers must each lie within 30 ps of the mean arrival at the top's own ``clk`` registers. The tile's port budgets
count from the same edge at both levels, and its hold budget at the inputs is only 20 ps, so an offset between the
levels comes straight out of those budgets. ``make clock-tree-top`` checks this on the routed top, adding each tile
register's own insertion (from ``make clock-tree-tile``) to the arrival at its tile's clock pin. The ``axi_clk`` tree
has about 100 flops against 6,600 on ``clk``, so the flow puts a chain of buffers at its root after the trees are
built, until the two means agree.

In ``shift`` both clocks come from the tester at 100 MHz.

Resets
------

``rst_n`` is the fabric reset. It is shared with every link partner and with the pass-through neighbours, and all of
them release it within 3 cycles of each other, so a link is never reset at one end only. It is registered once at the
top and once more in each tile before it fans out. ``s_axi_aresetn`` resets the AXI4-Lite slave alone. Both are active
low and synchronous. Minimum lengths and what a reset of one domain alone does are given in Flensburg-PCU interface,
Clocks and resets.

Only control state is reset: valids, credits, counts, pointers, state bits and the configuration registers. Data
registers are not reset, and every data output is forced to zero while its valid is low, so nothing unknown leaves the
unit. While either reset is asserted, the core's echo of each AXI request toggle follows the toggle, so that a reset of
one domain alone neither replays an old write nor applies a stale one.

The configuration registers need care. They are clocked through a gate that opens only on their write strobe, and a
synchronous reset does nothing to a register whose clock does not tick. We therefore hold the configuration clock gates
open while ``rst_n`` is asserted, so that every configuration register is cleared. Without this, a random power-up value
in an output enable (``sout1``, say) would make issue wait for slots that are never freed.

Clock gating
------------

Each of the three ranks of a stage has its own ICG (``ICGx1_ASAP7_75t_*``), enabled by the valid bit delayed to that
rank. One gate per stage is not enough. With issues at *t* and *t*\ +2 and a gap between them, a gate that follows the
entering valid closes after the first vector enters, so that vector's data stays in rank 1 while its ungated valid moves
on and meets stale data in the bank.

At the top, the input, issue, output and pass-through data registers are gated by their valid bits, and the
configuration registers by their write strobe (and by reset, as above). Credit and valid registers are never gated.
Every ICG sits behind the wrapper ``pcu_clock_gate``, whose test enable is ``scan_en``.

Scan
----

We use full scan with ``SDFHx1`` flops. Scan is inserted and stitched by our own flow script because the flow's
``scan_replace`` fails on ASAP7.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Route
   * - ``pcu_tile``
     - 2
     - Within the tile
   * - ``pcu``
     - 16
     - Top chain *k* runs through chain *k* mod 2 of tile *k*/2 (rounded down), then through its own share of the top
       flops, so that each tile's scan inputs keep their RTL connection to the ``scan_in`` ports

The ``axi_clk`` flops form their own segment of a top chain. A lockup latch is placed where that segment meets the
``clk`` flops, because the two trees are built separately and their skew in shift could otherwise cause a hold race.
Every chain is checked by a scan shift simulation.

Memories
--------

Each vector FIFO (``vin0``, ``vin1``) is four ``fakeregfile_64x64`` macros side by side, 64 entries of 256 bits. Macro
*k* of a FIFO holds lanes 2\ *k* and 2\ *k*\ +1. Both ports (``rclk`` and ``wclk``) are on ``clk``. The kit's behavioural
model of the macro has the wrong ports, so we keep our own model of it for simulation. The RTL reaches the macro only
through the wrapper ``pcu_fifo_ram``.

The macro has only a typical timing view, so its arcs carry a 10% derate for typical-only views. Its clock-to-output of
218 ps grows to 240 ps, and every figure on a path through the macro is an estimate. For IR analysis each macro counts
as 2.0 mW.

Timing plan
-----------

Setup is closed at the SS corner (0.63 V, 100 C) and hold at the FF corner. Setup uncertainty is 35 ps, hold uncertainty
10 ps, and cells and nets carry 5% derates, early and late. The logic that fits in one cycle at SS follows from the
period:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - ps
     - Flop to flop
     - Macro to flop
   * - Period
     - 1,176
     - 1,176
   * - Setup uncertainty
     - -35
     - -35
   * - Clock-to-output
     - -80 (``SDFHx1``, LVT)
     - -240
   * - Setup
     - -25
     - -25
   * - Left for logic and wire
     - 1,036
     - 876
   * - Logic and wire at nominal delay, after the 5% derate
     - 987
     - 834

The late derate on the launch clock and the early derate on the capture clock also cost 5% of the clock path below the
point where the two part, and that comes out of the same margin. The planned stages are these:

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - FU first cycle (product, addend alignment, 3:2 merge, carry-propagate add, leading-zero anticipation)
     - About 850 ps
   * - FU second cycle (normalize, round, special cases, result select, bank write)
     - About 800 ps
   * - Bank read (entry flop, 6:1 read, operand select, FU input register)
     - Short, but every bank flop drives four read ports
   * - Cross-lane (partner register, up to two tiles of top-level wire, operand select, FU input register)
     - One cycle across two tile boundaries
   * - FIFO read (macro to the issue register in the west band)
     - Within 834 ps
   * - Issue register to the tile input registers across the array
     - Within 987 ps
   * - Pass-through stage 1 to stage 2 (about 230 um of M7)
     - Within 987 ps

With the carry-propagate add in the second cycle instead, that cycle came to about 1,150 ps. If trial synthesis still
misses with the split above, the function unit gets a third cycle for every operation rather than a timing exception.

Every register-bank read path and every cross-lane path must fit in one cycle. Flat timing across the hierarchy is
measured by our own script, since each level's sign-off run times the other level only through its model.

Power
-----

The tile's grid is M1 and M2 followpins with M5 straps, and its supply pins are on M5. The top has M8 and M9 meshes over
the whole die, M5 and M6 straps in its own areas, and via stacks from M9 down to the tiles' M5 straps and the macros' M4
pins. The top's supply pins are on M9.

Static IR drop is limited to 2% per rail. We give 1.5% to the top and 0.5% to the tile. The two add because a tile cell
sees the top's drop down to the via stack that feeds its strap, plus the tile's own drop from that stack along the strap
and the followpins.

Two rules make sure that the tile's own run measures its share.

- Over the tiles, the M8 stripes of each net are at most 20 um apart. The tile's M5 straps carry current from one via
  stack to the next, and the drop along them grows quickly with the spacing.
- The M8 stripes of each net are placed symmetrically about the spine's centre line, with a stripe within 10 um of each
  tile edge. Row 1 is flipped about the x axis, so only then do both rows get their via stacks at the same tile
  coordinates, and one tile IR run covers both.

The tile's IR run is fed only at those landing points (``power.sources`` in its sign-off configuration), not along its
whole straps, because a feed along every strap would hide the drop between via stacks.

Targets
-------

The numbers that sign-off checks are kept in the locked limit files under ``signoff/``. The targets below are measured
by our own scripts, because the sign-off figures count a bounding box and one level's registers.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Vt mix
     - LVT unrestricted, SLVT at most 35% of cells. LVT comes first, including flops and clock buffers, SLVT only where
       repair needs it, and RVT may be used for recovery.
   * - Hold buffers
     - Under 8% of the tile's cell area
   * - Tile utilization
     - 58% at the start, near square, routed on M1 to M5
   * - Top
     - About 1.8:1 wide, routed on M1 to M7, M8 and M9 for power
   * - Channels between tiles
     - At most 12 um
   * - Pin edges
     - Inputs and their credit returns west, outputs and their credits east, pass-through in north and out south,
       AXI4-Lite, clocks, resets and scan south

The port budgets, drivers and loads are listed with each port in Flensburg-PCU interface, Top-level ports.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells each
     - Copies
     - Cells
   * - ``pcu_tile``
     - 28,000
     - 8
     - 224,000
   * - ``pcu`` own logic
     - 17,000
     - 1
     - 17,000
   * - Total
     -
     -
     - 241,000

All counts are estimates. The scalar output buffers and the in-flight count add about 1,700 flops to the top, which will
come out above its estimate. The tile's count sets *S*. At trial synthesis we pick the *S* within 3 to 5 that comes
nearest to 28,000 placed cells per tile. Trial synthesis gave 25,367 cells at *S* = 3, 32,608 at *S* = 4 and 40,384
at *S* = 5, and *S* = 3 placed 26,014 cells, so *S* is 3 (run ``tile_trial_synthesis``). With the final function
unit the tile places 28,346 cells (run ``tile_place_s3``). At *S* = 3 an eight-lane sum fits, but a dot product,
whose multiply needs a fourth stage, takes a second pass. The top's own logic came out at 26,090 cells after synthesis
(run ``top_synth_1``), well above its 17,000 estimate. The counter chain (4,745 cells) and the two scalar output buffers
(about 3,760 each) are the largest parts, and every flop maps to a QN-only cell with an inverter beside it. The top's planned size of 34,000 cells in its sign-off limits still holds it.

The RTL is frozen at commit 145b1d5, after the counter chain took its carries from registers (run ``top_place_5``).
At freeze the sign-off's synthesis of the top gives 25,936 cells (run ``top_route_12``), the routed tile holds 31,388 cells besides fill, and the top's outline is
413.856 x 228.96 um, derived in Flensburg-PCU floorplan, Top outline. Later RTL changes need a reason from a report, a
review or a failing test.

Verification
------------

Results are checked bit for bit against the reference model in ``model/``. The top-level testbench is written from this
specification and the interface page, and its sustained workload run measures throughput and gives the activity for
power. Besides the sign-off command, our own scripts cover a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy, and the
targets above. Design review lists the run that covers each fault found in the plan.

Known risks
-----------

- The bank's copy and delay registers are flop-to-flop paths with no logic between them, and the read ports load every
  bank flop. Hold repair at FF and congestion in the bank trade against each other.
- Over the tile rows, M6 was expected to carry the cross-lane links, the FIFO slices and the result words, about 770
  wires against about 1,100 usable tracks. The first global route found at most 171 wires there (run ``top_grt_1``),
  and the spine is the crowded part instead.
- FIFO read data fans out to all eight tiles across the array.
