Integration notes
=================

``pcu`` is a hard block that the chip places 640 times, interleaved with as many memory units. Every instance is the
same GDS with no parameter and no tie-off that differs between instances, and each one is programmed through its own
AXI4-Lite port. Vectors come in from the memory unit to the west and leave to the east. The 514-bit fabric link from the
neighbour to the north passes through the block to the neighbour to the south.

The ports, their edges and budgets, and every latency are defined in Flensburg-PCU interface. The design behind them is
described in Flensburg-PCU specification.

Hand-off views
--------------

Make builds every view from a clean checkout. None of them is kept in the repository. The views of the lane tile
``pcu_tile`` are delivered as well, for flat timing of the chip.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Available
   * - SDC for ``func`` and ``shift``
     - ``pcu``, ``pcu_tile``
     - From the source, before any flow run
   * - Synthesized netlist
     - ``pcu``, ``pcu_tile``
     - After synthesis
   * - Final netlist
     - ``pcu``, ``pcu_tile``
     - Only after the full flow
   * - GDS
     - ``pcu``, ``pcu_tile``
     - Only after the full flow
   * - LEF abstract
     - ``pcu``, ``pcu_tile``
     - Only after the full flow
   * - Liberty at SS and FF
     - ``pcu``, ``pcu_tile``
     - Only after the full flow
   * - SPEF
     - ``pcu``, ``pcu_tile``
     - Only after the full flow

The tile's Liberty views are written from its routed database one corner a session, with its clock tree
propagated, so every arc from or to ``clk`` includes the tile's own insertion (about 200 ps at SS and 112 to 130 ps at
FF), and the insertion is also given as the view's clock tree path. The top drives each tile's clock pin early by that
insertion. The views are written from constraints without an input driver, because the timing model would otherwise
add the driver's delay to every arc. The top's own views are not built yet, since the top is not routed.

The kit provides ``fakeregfile_64x64`` as LEF and Liberty only, so the eight FIFO macros appear in our GDS as empty
cells of that name. The macro also has only a typical timing view, derated by 10%. Our own timing and IR figures on
paths through the macros are therefore estimates.

Clocks and resets
-----------------

``clk`` and ``s_axi_aclk`` must come from the same generator, with ``s_axi_aclk`` at exactly half the frequency and the
rising edges aligned at our pins. The two are timed as one synchronous system with no synchronizer between them, so any
skew between them at our pins comes straight out of the paths that cross. There is no asynchronous input. In scan shift
both clocks are driven by the tester at 100 MHz.

``rst_n`` is the fabric reset and must be shared. Every link partner of the unit (the memory units east and west and the
pass-through neighbours north and south) must be reset with it, and all of them must release it within 3 cycles of each
other. A link reset at one end only loses or invents credits, and there is no way back short of another fabric reset.
``s_axi_aresetn`` resets our AXI4-Lite slave alone and can be asserted on its own. Both resets are synchronous to their
clocks. Minimum lengths are given in Flensburg-PCU interface, Clocks and resets.

Fabric links
------------

Every link is valid with credit return, as set out in Flensburg-PCU interface, Fabric links. A sender starts from reset
with no credits and learns the depth of its receiver from the credit burst that follows reset. Our vector inputs grant
64 credits and our scalar inputs 8, so no configuration is needed on either side.

To keep the unit at one vector per cycle, the receivers downstream must grant enough credits to cover the credit loop:

.. list-table::
   :header-rows: 1

   * - Output
     - Credits needed from the receiver
   * - ``vout``
     - At least 3\ *S*\ +9, where *S* is the number of stages per lane (18 at *S* = 3)
   * - ``sout0``, ``sout1``
     - 8 are enough, because each output has its own 24-entry buffer
   * - ``pt_out``
     - Set by the far receiver's own credit loop (see below)

A receiver that grants fewer credits still works correctly, but the unit then issues more slowly.

Pass-through
------------

The pass-through has a fixed latency of two cycles in each direction and holds no credits. The sender to the north and
the receiver to the south therefore run one credit loop through us, and every unit crossed adds two cycles to the data
and two to the returning credit. The far receiver must grant four more credits for each unit between it and the sender
to keep the link at full rate. ``pt_out_data`` is zero while ``pt_out_valid`` is low.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Shift enable, and test enable of every clock gate. It must be held low in functional use.
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs

The chains are full scan, and each of the 16 runs through top-level flops and one of the two chains of a lane tile. One
chain contains the ``axi_clk`` flops behind a lockup latch, so the tester must drive both clocks during shift. The chain
lengths are known once scan is inserted, and the record of that run under ``runs/`` gives them.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, and the chip's grid must connect to them there. Our static IR budget of
2% per rail is counted from those pins, so the drop in the chip's own grid down to them is not part of it.

The block uses M1 to M7 for its own signals and M8 and M9 for its supply meshes over its whole area. The chip can't
route across it.

Ports and budgets
-----------------

Every port's edge and budget are listed in Flensburg-PCU interface, Top-level ports. A budget is the share of the cycle
that the outside may use, counted from the mean clock arrival at our own registers. The chip's clock tree must therefore
deliver ``clk`` to neighbouring units with the same mean arrival. Otherwise the skew between them adds to, or takes
from, every link budget. The credit returns have a larger budget than the data because the upstream memory units sit
farthest from our pins.

Orientation
-----------

Pins are placed by data flow, so the orientation of an instance decides which way its data runs. At R0 vectors run west
to east and the pass-through runs north to south. An instance flipped about the y axis takes its inputs on the east
edge, and one flipped about the x axis passes the link northward. The chip may use either flip only where its own data
flow runs that way. The block must not be rotated by 90 degrees, because the preferred directions of its routing and
supply layers would then cross those of the chip.
