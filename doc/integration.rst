Flensburg-PCU integration notes
===============================

``pcu`` is a hard block that the chip places 640 times, interleaved with as many memory units. Every instance is the
same GDS, with no parameter and no tie-off that differs between instances, and each one is programmed through its own
AXI4-Lite port. Vectors come in from the memory unit to the west and leave to the east, and the 514-bit fabric link
from the neighbour to the north passes through the block to the neighbour to the south. The outline is
413.856 x 228.96 um, fixed at RTL freeze.

The ports, their latencies and the outcome of every request are defined in Flensburg-PCU interface, and the design
behind them in Flensburg-PCU specification. Figures name the run that measured them (a record under ``runs/``). The lane
tile ``pcu_tile`` is signed off (``tile_route_2``, rebuilt with the same figures in ``top_route_15``, ``top_route_17`` and
``top_route_18``). The top is signed off only on the RTL of commit 145b1d5 (``top_route_14``, whole sign-off run), whose
AXI4-Lite slave still applies a write split across a core reset instead of answering it SLVERR as Flensburg-PCU
interface, Clocks and resets, asks. The top of the current RTL is routed clean but not signed off (``top_route_18``: hold
at FF misses by 5.9 ps on 12 north pass-through inputs, and the clock slew at TT by 4.0 ps at 8 of their registers). The figures below come from ``top_route_14`` unless they name another run. Its
database was built by hand from earlier routed databases, and no clean rebuild has reproduced it yet, so the figures can
still change with the run that does.

Pins
----

Pins are placed by data flow, as set out in Flensburg-PCU floorplan, Top pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M6
     - ``vin0`` and ``vin1`` with their valids and credits, ``sin0`` to ``sin3``, placed along the FIFO macros in
       the west band
   * - East
     - M4
     - ``vout_data`` lanes 0 to 3 beside tile row 0 and lanes 4 to 7 beside row 1, ``vout_valid`` and
       ``vout_credit`` at the centre line between the rows, ``sout0`` south of the tile array and ``sout1`` north of it
   * - North
     - M7
     - ``pt_in_data``, ``pt_in_valid`` and ``pt_in_credit`` at a 0.512 um pitch, in two halves around a 32 um gap in
       the middle of the edge
   * - South
     - M7 and M5
     - ``pt_out_data``, ``pt_out_valid`` and ``pt_out_credit`` on M7, each at the same x as its ``pt_in`` partner, so
       that units stacked north to south abut. In the 32 um gap, on M5 at a 0.192 um pitch from west to east: the
       AXI4-Lite write channels, ``clk``, ``rst_n``, ``scan_en``, ``s_axi_aclk``, ``s_axi_aresetn``, ``scan_in``,
       ``scan_out`` and the AXI4-Lite read channels

The west-edge positions follow the FIFO macros and move with them, so the chip should take them from the block's LEF
rather than from this page.

Port budgets
------------

A budget is the share of the 1,176 ps cycle that the outside of the block may use, counted from the mean clock arrival
at the block's own registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF in all of
our timing. The budgets stand in the functional constraints (``constraints/pcu_func.sdc``) and in the locked sign-off
limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
     - Partner
   * - ``vin*_data``, ``vin*_valid``, ``sin*_data``, ``sin*_valid``
     - ``clk``
     - 530
     - 0
     - Memory unit to the west
   * - ``vin*_credit``, ``sin*_credit``
     - ``clk``
     - 590
     - 0
     - Memory unit to the west
   * - ``vout_data``, ``vout_valid``, ``sout*_data``, ``sout*_valid``
     - ``clk``
     - 530
     - 0
     - Memory unit to the east
   * - ``vout_credit``, ``sout*_credit``
     - ``clk``
     - 590
     - 0
     - Memory unit to the east
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_in_credit``
     - ``clk``
     - 470
     - 0
     - Neighbour to the north
   * - ``pt_out_data``, ``pt_out_valid``, ``pt_out_credit``
     - ``clk``
     - 470
     - 0
     - Neighbour to the south
   * - ``s_axi_*`` except the clock, ``s_axi_aresetn`` included
     - ``axi_clk``
     - 1,180
     - 0
     - AXI4-Lite master
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 530
     - 0
     - Reset and test logic
   * - Every port in ``shift``
     - ``clk`` and ``axi_clk`` at 10 ns
     - 5,000
     - 0
     - Tester

For an input, the maximum is the time that the partner may take from its clock edge to our pin, with its clock-to-output
and its wire. For an output, it is the time that the partner needs from our pin to its register, setup included, so
our output must be at the pin at most 1,176 - 530 - 35 = 611 ps after the edge (551 ps for a credit, 671 ps for the
pass-through).
A minimum of 0 ps means that an input may change right at the mean clock edge, and that an output is checked against a
partner that needs no hold time beyond the edge. The credit returns get more time than the data because the upstream
memory units sit farthest from our pins, and the pass-through credit follows the pass-through budget.

These budgets assume that the partner's registers see the same mean ``clk`` arrival as ours, so the chip's clock tree
must deliver ``clk`` to neighbouring units and memory units with matched insertion. Any offset between them adds to one
side of every link budget and takes from the other. Each side's budget is also an assumption about the other side: a
link between two blocks closes only if the driver's clock-to-pin time fits the receiver's input budget and the
receiver's pin-to-register time fits the driver's output budget. Our own sign-off checks only our side, so the chip's
timing with both blocks' Liberty views is where the two meet. ``scan_en`` must be held low in functional use. Our
functional sign-off holds it at 0, and the implementation flow gives it 5,000 ps to a register, as in ``shift``.

On the routed top the latest port register sees ``clk`` 42.0 ps after the mean at SS and 44.5 ps at FF, where the
sign-off allows 58.8 ps, and every port path meets its budget (``top_route_14``, whole sign-off run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC name
     - ``func``
     - ``shift``
     - Mean arrival at the port registers, SS / TT / FF (ps)
   * - ``clk``
     - ``clk``
     - 1.176 ns
     - 10.0 ns
     - 594.0 / 452.8 / 372.6
   * - ``s_axi_aclk``
     - ``axi_clk``
     - 2.352 ns
     - 10.0 ns
     - 585.7 / 425.1 / 330.4

The arrivals are the block's insertion from each clock pin to its port registers, as the sign-off's clock check
measured them on the routed top (``top_route_14``, whole sign-off run). At SS the ``clk`` registers and clock gates
spread from 388.6 to 636.0 ps with a mean of 592.2 ps, and the FIFO macro clock pins and the tile registers arrive at
means of 602.4 and 598.1 ps (``make clock-tree-top``, ``top_route_14``).
Both clock ports assume a ``BUFx2_ASAP7_75t_R``
driver, like every other input.

``s_axi_aclk`` must be made by the chip's clock generator from the same source as ``clk``, at exactly half its
frequency, with the rising edges of both clocks aligned at our pins. Inside the block the two are one synchronous
system: every path between them is a plain register-to-register path with no synchronizer, timed against the edges that
the two periods give (2.352 ns is written as exactly twice 1.176 ns, because 425 MHz would round to 2.353 ns). Any skew
between the two clocks at our pins therefore comes straight out of the paths that cross. The block balances its own
``axi_clk`` flops to its ``clk`` flops with a buffer chain at the ``axi_clk`` root. On the routed top they arrive 6.4 ps
before the ``clk`` registers at SS, against a target of 30 ps, but 41.1 ps before them at FF (``top_route_14``),
probably because the chain of cells speeds up more at FF than the ``clk`` tree with its long wires. The sign-off's hold
check, which times the paths between the two clocks, passes at FF. Balancing them by the tree instead of the chain is
still open. The AXI4-Lite master must run on the same ``axi_clk``, since the AXI4-Lite ports are budgeted against it.

In ``shift`` both clocks come from the tester at 100 MHz, with their rising edges aligned.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Active
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - Low, synchronous
     - 4 cycles of ``clk``
     - Every valid, credit, count, pointer and state bit at the top and in the tiles, and every configuration register
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - Low, synchronous
     - 2 cycles of ``s_axi_aclk``
     - The AXI4-Lite slave alone

``rst_n`` is the fabric reset and must be shared. Every link partner of the unit (the memory units east and west and the
pass-through neighbours north and south) must be reset with it, and all of them must release it within 3 cycles of each
other. A link reset at one end only loses or invents credits, and only another fabric reset recovers from that. With
4 cycles of reset and at most 3 cycles between the releases, both ends of every link are in reset together for at least
one cycle. With a shorter reset the words and credits that a late end sends just before its own reset reach a partner
that has already left reset, which the testbench shows at 3 cycles. If *R*
is the first ``clk`` edge that samples ``rst_n`` high, each input returns its credits one a cycle from cycle *R*\ +4 on
(64 for a vector input, 8 for a scalar input), so a sender needs no configuration. While ``rst_n`` is low the
AXI4-Lite slave accepts no new request, except on the first ``s_axi_aclk`` edge that samples it low. A request taken on
that edge, or taken earlier and not yet answered by the core, is answered with SLVERR and changes no register, as
Flensburg-PCU interface, Clocks and resets, sets out in full.

``s_axi_aresetn`` can be asserted on its own. It leaves the configuration and any running program as they are. Every
request whose handshakes were all complete before the first edge that samples it low still reaches the core and takes
effect as usual, and the reset drops only a write half that the slave holds and the responses that the master has not
yet taken. No request is applied twice or late after either reset.

Fabric links
------------

Every link is valid with credit return, as set out in Flensburg-PCU interface, Fabric links. A sender starts from reset
with no credits and learns the depth of its receiver from the credit burst that follows reset. To keep the unit at one
vector per cycle, the receivers downstream must grant enough credits to cover the credit loop.

.. list-table::
   :header-rows: 1

   * - Output
     - Credits needed from the receiver
   * - ``vout``
     - At least 3\ *S*\ +9, where *S* is the number of stages per lane (18 at *S* = 3), and at most 255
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
     - Shift enable, and test enable of every clock gate. Held low in functional use.
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs

Every flop is a scan flop (``SDFHx1``). Chain *k* enters lane tile *k*/2 (rounded down) from ``scan_in[k]`` and runs
through the tile's chain *k* mod 2, then through its own slice of the top's ``clk`` flops, and ends on a buffer at
``scan_out[k]``. The 100 ``axi_clk`` flops end chain 10, behind the lockup latch ``scan_lockup_latch`` (``DLLx1``,
open while ``clk`` is low). The latch holds the last ``clk`` flop's value while ``clk`` is high, so the first
``axi_clk`` flop, whose tree is built apart from the ``clk`` tree, can't take the next value in the same shift edge.
``SDFHx1`` has only a QN output, so every flop inverts what it passes on. A chain of even length delivers the shifted
data unchanged and a chain of odd length inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Output
     - Run
   * - Tile chains 0 and 1
     - 1,581 and 1,582
     -
     - ``tile_route_2``
   * - Top chain 0
     - 1,990
     - Unchanged
     - ``top_route_14``
   * - Top chain 10
     - 2,091
     - Inverted
     - ``top_route_14``
   * - Other top chains
     - 1,990 to 1,992
     - By length
     - ``top_route_14``

All 16 chains, 31,960 scan flops, shifted correctly in ``make scan-shift`` on the final netlist of
``top_route_14``. To shift, the tester holds ``scan_en`` high and drives ``clk`` and ``s_axi_aclk`` together at 100 MHz
with aligned rising edges, because chain 10 spans both clocks. The scan ports have 5,000 ps of the 10 ns cycle on each
side, in the shift constraints (``constraints/pcu_shift.sdc``). The chain order and lengths come from the flow's scan
script and change when the top is rebuilt, so patterns must be generated from the delivered netlist.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 stripes, 1.6 um wide and 10 um apart, running north to south
over the whole die. ``VSS`` has 41, centred at x = 5.432 + 10\ *k* um, and ``VDD`` 42, 5 um east of each ``VSS``
stripe and one more at the west edge, centred at x = 1.316 um. The chip's grid must connect to every one of them,
because our IR figures take an ideal supply on all of these pin shapes.

Below M9 the top has M8 stripes, 1.0 um wide, running east to west. Over each tile row every net has five of them, 17.46
um apart, with the first one 3 um (``VDD``) or 6 um (``VSS``) from the row's edge at the spine. The spine has one more
of each net. The south band has three more of each net, the first 9 um beyond row 0's outermost stripe and the others at
the rows' pitch, and the north band has one, 9 um beyond row 1's. Between the bands the stripes begin east of the two
macro columns, at x = 33.2 um (``VSS``) and 36.6 um (``VDD``), and the macros' own M8 carries the nets over the columns.
The tiles' M5 straps and the macros' M4 pins are reached by via stacks from M8. These positions were read from the
database of run ``top_route_14``.

The static IR drop limit of 2% per rail is counted from our M9 pins and shared between the levels, because a tile cell
sees the top's drop down to the via stack that feeds its strap plus the tile's own drop. The drop in the chip's own grid
down to our pins is not part of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Top, from the M9 pins to the tiles and macros
     - 1.5%
     - 1.27%
     - 1.11%
     - ``top_route_14``, whole sign-off run
   * - Tile, fed at the top's via stack landings
     - 0.5%
     - 0.43%
     - 0.39%
     - ``tile_route_2``
   * - One tile under the top's grid, flat (``make flat-ir``)
     - 2%
     - 0.469%
     - 0.437%
     - ``top_route_14``

The top's worst ``VDD`` point is a ``vin1`` FIFO macro and its worst ``VSS`` point a ``vin0`` FIFO macro
(``top_route_14``). The block routes its own signals on M2 to M7 and uses M8 and M9 for its supply over its whole area, so the chip can't route across it.

FIFO macros
-----------

Each vector FIFO (``vin0`` and ``vin1``) is four ``fakeregfile_64x64`` macros of the ASAP7 kit, 8.36 x 28 um each. They
stand in two columns of four in the west band, one column for each FIFO, and macro *k* of a FIFO holds lanes 2\ *k*
and 2\ *k*\ +1. Both ports run on ``clk``.

The kit gives the macro as LEF and a typical Liberty view only, and has no layout for it. The eight macros therefore
appear in our GDS as empty cells of that name, and DRC and LVS of the block can't look inside them. The kit's
behavioural model has the wrong ports, so we simulate with our own model (``tb/models/fakeregfile_64x64.sv``), which
reads one cycle after the address and writes under a bit mask. The following figures rest on the typical-only view and
are estimates:

- every timing figure on a path into or out of a macro, at every corner, with the macro's own delays derated by 10%
  (its clock-to-output of 218 ps taken as 240 ps).
- the macros' clock pin arrival against the ``clk`` registers, +10.2 ps at SS (``top_route_14``), since the macros'
  load on the tree comes from the typical view.
- power and IR drop, in which a macro counts only with what its typical view states and with 2.0 mW for IR (the
  specification's figure).

The same holds for the block's own Liberty views, whose arcs through the FIFOs carry the macro's typical delays.

Orientation
-----------

Pins are placed by data flow, so the orientation of an instance decides which way its data runs. At R0 vectors run west
to east and the pass-through runs north to south. An instance flipped about the y axis takes its inputs on the east
edge, and one flipped about the x axis passes the link northward. The chip may use either flip only where its own data
flow runs that way. The block must not be rotated by 90 degrees, because the preferred directions of its routing and
supply layers would then cross those of the chip.

Hand-off views
--------------

``make handoff HANDOFF_RUN=name`` writes the views of both levels under ``build/handoff/pcu`` and
``build/handoff/pcu_tile`` from their routed databases: GDS with the tiles merged in, LEF, the final netlist with and
without supply pins, the flow's SPEF, SDC for ``func`` and ``shift``, and Liberty at SS and FF. It then reads each
level's netlist, SDC and SPEF back against its own Liberty and LEF in both modes at both corners, and fails on any
object that one view names and another lacks. ``build/handoff/views.csv`` names every view, the database it was written
from and the run. The Liberty views are written with the level's clock tree propagated, so every arc from or to a clock
includes the block's own insertion, without input drivers, so the chip's driver adds its own delay, and without the
block's 5% derates, which the chip's own constraints apply once. The tile's views for the top are written the same way,
from its extracted parasitics read back into the timer. The top's views come from the signed-off top
(``top_route_14``), and the tile's from the signed-off tile (``tile_route_2``). None of the views is kept in the repository.
