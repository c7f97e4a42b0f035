Flensburg-PCU interface
=======================

This page defines what is seen at the ports and registers of ``pcu`` and of its lane tile ``pcu_tile``, in enough detail to
verify either from it. Cycle numbers count rising edges of ``clk``: cycle *k* is the interval that starts at edge *k*, and a
value "in cycle *k*" is what a register holds, or a port carries, during that interval.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 1.176 ns (850 MHz). Every register outside the AXI4-Lite slave is on it.
   * - ``s_axi_aclk``
     - AXI4-Lite clock (SDC name ``axi_clk``), 2.352 ns, exactly half of ``clk`` with rising edges aligned. It is a related
       clock, so paths between the two are timed as ordinary synchronous paths.
   * - ``rst_n``
     - Fabric reset, active low, synchronous to ``clk``. It is shared with every link partner and pass-through neighbour,
       which all release it within 3 cycles of each other.
   * - ``s_axi_aresetn``
     - AXI4-Lite reset, active low, synchronous to ``s_axi_aclk``. It resets the AXI4-Lite slave alone.

``rst_n`` is registered once at the top and once more in each tile before it reaches the control registers. The minimum
lengths below cover those registers, the tile pipeline and the write handshake between the clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - Every valid, credit, count, pointer and state bit at the top and in the tiles, every configuration register (to
       zero), and the pass-through valid and credit stages. The write and read echoes of the configuration unit follow
       their toggles while it is asserted.
   * - ``s_axi_aresetn``
     - 2 cycles of ``s_axi_aclk``
     - The AXI4-Lite slave: its handshake state, response valids and request toggles.

Data registers are not reset. No output carries data from them while its valid is low: every data output is zero while
its valid is low (``vout_data``, ``sout*_data``, ``pt_out_data``, ``s_axi_rdata``, ``s_axi_bresp``, ``s_axi_rresp``).
Because ``rst_n`` is registered once at the top, the fabric link outputs in the cycle that starts at the first edge that
samples it low still show the state from before the reset, which is unknown at power-up. From the next cycle until the
reset ends, every link valid and credit is low and every link data output is zero.

A reset of one domain alone behaves as follows.

- ``rst_n`` alone ends any program, drops every vector and scalar word in the FIFOs, lanes and output buffers, zeroes the
  output credit counters and all configuration, and restarts the input credit bursts. Because it is the fabric reset, the
  link partners are reset with it.

  The AXI4-Lite slave samples ``rst_n`` itself. A handshake on the first ``s_axi_aclk`` edge that samples it low is
  still taken. From the next edge on, while the core is in reset, the slave takes none (``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are low). A write counts as accepted from the first handshake of its address or
  its data. A read, or a write with both halves taken, on or before that first edge gets its usual answer if the core
  answered it before the edge. Otherwise it is answered with SLVERR (``s_axi_rdata`` zero) and changes no register. A
  write with only one half taken by that edge is answered with SLVERR when its other half is taken after the reset, and
  changes no register. Its ``s_axi_bvalid`` is high from the ``s_axi_aclk`` edge after that handshake, as for any other
  write.
- ``s_axi_aresetn`` alone leaves the configuration and any running program as they are. Every request whose handshakes
  were all complete before the first edge that samples ``s_axi_aresetn`` low still reaches the core and takes effect as
  usual. The reset drops only a write half that the slave holds and the responses that the master has not yet taken. No
  request is replayed or applied late, because the core's echo of each request toggle follows the toggle while either
  reset is asserted.

While ``s_axi_aresetn`` is low the slave accepts nothing and its ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the
first edge that samples it low.

Fabric links
------------

Every link carries ``valid`` with data from sender to receiver, and ``credit`` from receiver to sender. A sender drives
``valid`` high for one cycle with the data, and only while it holds a credit. The receiver pulses ``credit`` for one cycle
each time it frees an entry. Every sender starts from reset with zero credits.

After reset each receiver returns one credit per free entry, one a cycle. If edge *R* is the first edge that samples
``rst_n`` high after a reset, the credits of a vector input are high in cycles *R*\ +4 to *R*\ +67 (64 credits) and those of
a scalar input in cycles *R*\ +4 to *R*\ +11 (8 credits). A receiver never holds more than one credit pulse in a cycle, so a
credit freed during the burst follows it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``vin0_data``, ``vin1_data``
     - in
     - 256
     - west
     - 530 ps
     - Vector input. Lane *i* is bits [32\ *i*\ +31 : 32\ *i*].
   * - ``vin0_valid``, ``vin1_valid``
     - in
     - 1
     - west
     - 530 ps
     - Vector input valid.
   * - ``vin0_credit``, ``vin1_credit``
     - out
     - 1
     - west
     - 590 ps
     - Credit of the 64-entry vector FIFO.
   * - ``sin0_data`` to ``sin3_data``
     - in
     - 32
     - west
     - 530 ps
     - Scalar input.
   * - ``sin0_valid`` to ``sin3_valid``
     - in
     - 1
     - west
     - 530 ps
     - Scalar input valid.
   * - ``sin0_credit`` to ``sin3_credit``
     - out
     - 1
     - west
     - 590 ps
     - Credit of the 8-entry scalar FIFO.
   * - ``vout_data``
     - out
     - 256
     - east
     - 530 ps
     - Vector output, lane *i* in bits [32\ *i*\ +31 : 32\ *i*]. Zero while ``vout_valid`` is low.
   * - ``vout_valid``
     - out
     - 1
     - east
     - 530 ps
     - Vector output valid.
   * - ``vout_credit``
     - in
     - 1
     - east
     - 590 ps
     - Credit from the vector receiver.
   * - ``sout0_data``, ``sout1_data``
     - out
     - 32
     - east
     - 530 ps
     - Scalar output. Zero while its valid is low.
   * - ``sout0_valid``, ``sout1_valid``
     - out
     - 1
     - east
     - 530 ps
     - Scalar output valid.
   * - ``sout0_credit``, ``sout1_credit``
     - in
     - 1
     - east
     - 590 ps
     - Credit from the scalar receiver.
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 512, 1
     - north
     - 470 ps
     - Pass-through from the northern neighbour.
   * - ``pt_in_credit``
     - out
     - 1
     - north
     - 470 ps
     - Pass-through credit to the northern neighbour.
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 512, 1
     - south
     - 470 ps
     - Pass-through to the southern neighbour. Data is zero while valid is low.
   * - ``pt_out_credit``
     - in
     - 1
     - south
     - 470 ps
     - Pass-through credit from the southern neighbour.
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - south
     - 1,180 ps
     - AXI4-Lite byte addresses. Bits [1:0] are ignored.
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - south
     - 1,180 ps
     - AXI4-Lite handshakes.
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - south
     - 1,180 ps
     - Write data and byte strobes.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - south
     - 1,180 ps
     - AXI4-Lite handshakes.
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - south
     - 1,180 ps
     - OKAY (0) or SLVERR (2).
   * - ``s_axi_rdata``
     - out
     - 32
     - south
     - 1,180 ps
     - Read data.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - 530 ps (``rst_n``)
     - Core clock and fabric reset.
   * - ``s_axi_aclk``, ``s_axi_aresetn``
     - in
     - 1
     - south
     - 1,180 ps (``s_axi_aresetn``)
     - AXI4-Lite clock and reset.
   * - ``scan_en``
     - in
     - 1
     - south
     - Static (held low) in functional use, 5.0 ns in ``shift``
     - Scan shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south
     - 530 ps; 5.0 ns in ``shift``
     - Scan chains. ``scan_out`` is low until scan is inserted.

Budgets count from the mean clock arrival at the top's own registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output drives 10 fF.

Lane tile ports
---------------

The tile has no parameter that the top sets. *S* is a package constant (``pcu_pkg::STAGES``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; the top's registered reset, which the tile registers again
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan enable and the tile's two chains
   * - ``in_valid``
     - in
     - 1
     - Issue word valid
   * - ``in_vec0``, ``in_vec1``
     - in
     - 32
     - The lane's word of the ``vin0`` and ``vin1`` entries
   * - ``in_scalar``
     - in
     - 128
     - ``sin0`` to ``sin3`` heads, ``sin0`` in bits [31:0]
   * - ``in_index``
     - in
     - 64
     - Index word 0 in bits [31:0], index word 1 in bits [63:32]
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - Configuration bus
   * - ``xlane_in0`` to ``xlane_in3``
     - in
     - 32\ *S*
     - Stage *s* cross-lane register of partner 0 to 3, in bits [32\ *s*\ +31 : 32\ *s*]
   * - ``xlane_out``
     - out
     - 32\ *S*
     - This lane's stage cross-lane registers, straight from the registers
   * - ``out_valid``, ``out_word0``, ``out_word1``
     - out
     - 1, 32, 32
     - Result words, straight from the tile output register, zero while ``out_valid`` is low

The top registers every tile input once (the issue register and the configuration bus register) and every tile output once
(the output register), and joins ``xlane_out`` of each lane to the partners' ``xlane_in`` with wire only.

Data flow and latencies
-----------------------

A vector (or scalar word) that arrives in cycle *c* is held by the input register in cycle *c*\ +1 and written into the FIFO
at the end of that cycle, so the FIFO shows it from cycle *c*\ +2. The issue unit issues a vector in cycle *t* when all of
these hold:

- the program is issuing (``STATUS.ISSUING``);
- every FIFO in ``ENABLE.READ`` is non-empty;
- if ``ENABLE.VOUT`` is set, the vector output holds a credit (a ``vout_credit`` pulse in cycle *t*\ -1 counts);
- for each enabled scalar output, fewer than 24 of its earlier words are still in the lanes, its buffer or its output
  register.

The issue word carries the popped entries. A field of a FIFO that the program doesn't read holds an unspecified value,
so a program must not load it into a bank. Issue pops one entry from every FIFO in ``ENABLE.READ``, reserves the output credit and the buffer slots, and advances the
counter chain. The popped entry's credit is high in cycle *t*\ +1 unless an earlier credit of the same FIFO is still
waiting. A vector that arrives at an empty FIFO in cycle *c* while the program is issuing and the outputs hold credits is
therefore issued in cycle *c*\ +2 and its credit leaves in cycle *c*\ +3, against the limit of 5.

Once issued, a vector never stalls:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the vector is
   * - *t*
     - Issue: FIFO read addresses, counter values
   * - *t*\ +1
     - Macro read data; scalar heads and index words in their delay register
   * - *t*\ +2
     - Issue register (top)
   * - *t*\ +3
     - Tile input register
   * - *t*\ +4+3\ *s*
     - Bank *s*, and the cross-lane register of stage *s*
   * - *t*\ +5+3\ *s*
     - Input register of function unit *s*, first copy delay of bank *s*
   * - *t*\ +6+3\ *s*
     - Internal register of function unit *s*, second copy delay
   * - *t*\ +4+3\ *S*
     - Tile output register (the last function unit writes it in place of a bank *S*)
   * - *t*\ +5+3\ *S*
     - ``vout_data`` and ``vout_valid``; the earliest cycle for ``sout*_valid``

*S* is the number of stages of a tile. A scalar output word that enters an empty buffer while its link holds a credit
leaves in cycle *t*\ +5+3\ *S*. Otherwise it waits in the buffer, oldest first. A ``sout*_credit`` pulse in cycle *c*
sends the oldest waiting word, if there is one, in cycle *c*\ +2. The vector output needs at least 3\ *S*\ +9 credits
from its receiver to run at one vector a cycle. An output link counts at most 255 credits, so a receiver must not grant
more.

Pass-through
------------

``pt_in_data`` and ``pt_in_valid`` in cycle *c* leave on ``pt_out_data`` and ``pt_out_valid`` in cycle *c*\ +2.
``pt_out_credit`` in cycle *c* leaves on ``pt_in_credit`` in cycle *c*\ +2. The pass-through holds no credits of its own.
Stage 1 sits at the north edge and stage 2 at the south edge. ``rst_n`` clears both valid and both credit stages.

Program
-------

A program is started by a write of ``CTRL.START`` while the unit is not busy. Start zeroes every counter level, clears
``STATUS.DONE`` and sets ``STATUS.ISSUING``. Each issue advances level 0. A level advances by adding its stride to its value
and one to its iteration count. When the iteration count reaches the level's trip count, the level wraps instead: value and
count return to zero and the next level advances. A trip count of zero stands for 2\ :sup:`32`. When the level
``LOOP.OUTER`` wraps, that issue is the program's last and ``STATUS.ISSUING`` clears. Levels above ``LOOP.OUTER`` stay at
zero. A program therefore issues the product of the trip counts of levels 0 to ``LOOP.OUTER``.

The two index words that travel with each vector are the values, at its issue, of the levels that ``LOOP.INDEX0`` and
``LOOP.INDEX1`` name.

The unit is busy (``STATUS.BUSY``) while it is issuing and while any issued vector has not left the lanes and the output
register. It is also busy in every cycle that follows one in which either scalar output buffer or scalar output register
holds a word, so busy stays high until at least the cycle after the last ``sout*_valid``. ``STATUS.DONE`` is set from
the cycle after the first cycle in which busy is low again, and stays set until the next start or a reset. A ``STATUS``
read that reaches the core in that first cycle shows neither ``BUSY`` nor ``DONE``. ``CTRL.STOP`` clears
``STATUS.ISSUING`` at once. The vectors in flight still drain, so a program that waits on an input that never comes can
be ended without a reset.

Configuration registers
-----------------------

The AXI4-Lite slave takes one write and one read at a time. It accepts the address and the data of a write in either order
and answers with ``s_axi_bresp`` once the core has applied or refused the write. Every register is 32 bits wide, and bits
not listed read as zero and are ignored on write. Every configuration register resets to zero on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - W
     - [0] ``START``, [1] ``STOP``. Reads as zero.
   * - 0x004
     - ``STATUS``
     - R
     - [0] ``BUSY``, [1] ``DONE``, [2] ``ISSUING``
   * - 0x008
     - ``ENABLE``
     - RW
     - [5:0] ``READ``: the FIFOs that the program reads (bit 0 ``vin0``, 1 ``vin1``, 2 to 5 ``sin0`` to ``sin3``);
       [8] ``VOUT``; [9] ``SOUT0``; [10] ``SOUT1``
   * - 0x00C
     - ``LOOP``
     - RW
     - [2:0] ``OUTER``, [6:4] ``INDEX0``, [10:8] ``INDEX1``, each a counter level 0 to 5. Values 6 and 7 act as 5 and
       read back as written.
   * - 0x010
     - ``SOUT``
     - RW
     - [2:0] ``LANE0`` and [3] ``WORD0`` for ``sout0``; [10:8] ``LANE1`` and [11] ``WORD1`` for ``sout1``
   * - 0x040 + 8\ *k*
     - ``TRIP``\ *k*
     - RW
     - Trip count of counter level *k* (*k* = 0 to 5)
   * - 0x044 + 8\ *k*
     - ``STRIDE``\ *k*
     - RW
     - Stride of counter level *k*
   * - 0x400 + 4\ *a*
     - ``TILE``\ *a*
     - W
     - Tile configuration word *a* (0 to 255), sent to every tile on the configuration bus. Reads as zero.

A request reaches the core in the core cycle that starts at the ``s_axi_aclk`` edge of its last handshake, and its
outcome is decided in that cycle. Its response is valid from the next ``s_axi_aclk`` edge. A write and a read taken on
one edge therefore reach the core in the same cycle. Each request is answered as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Write with ``s_axi_wstrb`` other than 0xF
     - SLVERR, nothing changes
   * - Write or read of an address that the map does not list
     - SLVERR, nothing changes, read data zero
   * - Write of ``STATUS``
     - SLVERR
   * - Write of ``CTRL`` with ``START`` set while busy, or with ``START`` and ``STOP`` both set
     - SLVERR, nothing changes
   * - Write of ``CTRL`` with only ``STOP`` set
     - OKAY; ends issue if a program is issuing, else has no effect
   * - Write of ``CTRL`` with only ``START`` set while not busy
     - OKAY; the program starts
   * - Write of ``CTRL`` with neither ``START`` nor ``STOP`` set
     - OKAY; no effect
   * - Write of any other register while busy
     - SLVERR, nothing changes
   * - Write of any other register while not busy
     - OKAY; applied
   * - Read of a listed address
     - OKAY, with the register's value before any write that reaches the core in the same cycle
   * - Any request that a core reset cuts off, including a write with only one half taken when the reset comes (see
       Clocks and resets)
     - SLVERR, nothing changes, read data zero

A write crosses to the core as a toggle of a request bit, so it is applied exactly once. The core's answer crosses back as a
toggle too. Because the two clocks are related, neither crossing has a synchronizer.

Configuration bus
-----------------

A write of ``TILE``\ *a* is sent to the tiles as a one-cycle pulse of ``cfg_valid`` with ``cfg_addr`` = *a* and
``cfg_data``, registered at the top. Every tile keeps its own copy, written two cycles after the pulse leaves the top.
Tile configuration words that a tile does not use are ignored.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Fields
   * - 8\ *s*
     - ``OP``\ *s*
     - Stage *s*: [4:0] opcode, [7:5] destination entry in bank *s*\ +1 (6 and 7 write none), [11:8] operand A select,
       [15:12] operand B select, [19:16] operand C select, [22:20] entry that the stage's cross-lane register captures (6
       and 7 capture zero)
   * - 8\ *s* + 1
     - ``IMM``\ *s*
     - Stage *s* immediate
   * - 0x80
     - ``LOAD``
     - Field of bank 0 entry *e* in bits [3\ *e*\ +2 : 3\ *e*], *e* = 0 to 5: 0 ``vin0`` lane word, 1 ``vin1`` lane word, 2 to 5
       ``sin0`` to ``sin3`` head, 6 index word 0, 7 index word 1
   * - 0x81
     - ``OUT``
     - Result word 0 in [2:0], result word 1 in [6:4]: 0 to 5 take that entry of the last bank, 6 and 7 take the last
       function unit's result

An operand select takes one of these:

.. list-table::
   :header-rows: 1

   * - Select
     - Operand
   * - 0 to 5
     - Entry of bank *s*, through one of the bank's three operand read ports
   * - 6
     - ``IMM``\ *s*
   * - 7, 12 to 15
     - Zero
   * - 8, 9, 10, 11
     - The stage *s* cross-lane register of partner 0, 1, 2, 3

Lane *i*'s partners are lane *i* xor 1 (partner 0), *i* xor 2 (partner 1), 7 - *i* (partner 2) and *i* - 1 modulo 8 (partner 3).

Stage function
--------------

Every tile applies the same program to its own lane. For one vector, with *r*\ :sub:`s` the result of stage *s*:

1. Bank 0 entry *e* takes the issue word field that ``LOAD`` names.
2. Stage *s* reads its operands from bank *s*, the immediate, and the partners' cross-lane registers, which hold entry
   ``OP``\ *s*\ [22:20] of their own bank *s* for the same vector.
3. For *s* < *S* - 1, bank *s*\ +1 is a copy of bank *s* with *r*\ :sub:`s` written into the destination entry.
4. The last stage's destination is ignored. Result word *k* is *r*\ :sub:`S-1` or an entry of bank *S* - 1, as ``OUT`` says.

``vout_data`` lane *i* is lane *i*'s result word 0. Scalar output *n* carries, for each vector, result word ``WORD``\ *n* of
lane ``LANE``\ *n*.

Function unit
-------------

The opcode selects one operation. BF16 operands are the upper half (bits [31:16]) of the 32-bit operand word. Compares give
1 or 0.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
   * - 0
     - ``PASS``
     - A
   * - 1
     - ``FMA``
     - BF16 A times BF16 B plus FP32 C
   * - 2
     - ``FADD``
     - FP32 A + B
   * - 3
     - ``FSUB``
     - FP32 A - B
   * - 4
     - ``IADD``
     - A + B modulo 2\ :sup:`32`
   * - 5
     - ``ISUB``
     - A - B modulo 2\ :sup:`32`
   * - 6, 7
     - ``FMIN``, ``FMAX``
     - FP32 minimum, maximum
   * - 8, 9
     - ``IMIN``, ``IMAX``
     - Signed minimum, maximum
   * - 10, 11, 12
     - ``FEQ``, ``FLT``, ``FLE``
     - FP32 A = B, A < B, A <= B
   * - 13, 14, 15
     - ``IEQ``, ``ILT``, ``ILTU``
     - A = B, signed A < B, unsigned A < B
   * - 16, 17, 18
     - ``AND``, ``OR``, ``XOR``
     - Bitwise
   * - 19 to 31
     - reserved
     - Zero

Floating-point rules:

- An input with a zero exponent field is zero with its sign, whatever its fraction (BF16 and FP32 alike).
- ``FMA``, ``FADD`` and ``FSUB`` form the exact value (the BF16 product is exact) and round it once: to a 24-bit
  significand, to nearest with ties to even, with an unbounded exponent. A rounded magnitude of 2\ :sup:`128` or more is
  infinity. A rounded magnitude below 2\ :sup:`-126` is zero with the sign of the result. For example, BF16 0x1A00 times
  0x9A00 plus 0x00800000 is exactly 2\ :sup:`-126` - 2\ :sup:`-150`, which rounds to itself below 2\ :sup:`-126` and gives
  0x00000000, not the 0x00800000 that rounding on the subnormal grid would give.
- An exact zero sum is +0, unless both addends are zero and negative, which gives -0. A product's sign is the xor of its
  operands' signs, also when it is zero.
- A NaN input, infinity minus infinity, and zero times infinity give 0x7FC00000. Every NaN result of a floating-point
  operation is 0x7FC00000. ``PASS`` and the logic operations are not floating-point operations and move the bits
  unchanged, NaN or not.
- ``FMIN`` and ``FMAX`` give 0x7FC00000 if either input is NaN, and otherwise the smaller or larger input after flushing,
  with -0 below +0. Compares give 0 if either input is NaN, and treat -0 and +0 as equal.
- ``FSUB`` is ``FADD`` with the sign of B inverted.
