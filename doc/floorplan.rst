Flensburg-PCU floorplan
=======================

The unit is a top level ``pcu`` with logic bands on its four sides around a 4 x 2 array of lane tiles ``pcu_tile``.
Row 1 is mirrored about the x axis, so both rows present their own top edge to the spine, the 12 um channel between the
rows that carries the shared issue fields and the configuration bus from the west band.

Tile outline
------------

The tile holds logic only and uses M1 to M5, which leaves M6 and M7 over it to the top. Its signal routes run on M2 to
M5, and M1 carries the cells' pins and the followpins. The flow sizes a square core from the synthesized cell area at
58% utilization and keeps a margin of 1.08 um (four rows) between core and die on every side. Nothing is placed in that
margin, so the top's cells in the channels never abut tile cells.

At *S* = 3 the synthesized tile is 3,410 um\ :sup:`2` (run ``tile_place_s3``), which gives a core of 76.68 um and an
outline of 78.84 um square. Scan flops and port and repair buffers bring the utilization to 61.8% after placement
(``tile_place_s3``), and the clock tree and hold buffers to 68% at global route (``tile_grt_s3``). The floorplan check holds the placed utilization at 70% or less, to keep room for
the clock tree and hold buffers on four routing layers.

Tile pins
---------

Pins are placed by the flow's pin script in the order below and spread evenly over their edge on whole routing tracks,
at least two tracks apart. The spine edge (the tile's north edge) has its pins on M5, and the east and west edges have
theirs on M4. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Reason
   * - North (spine), west to east
     - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``in_index``, ``in_scalar``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``in_valid``, ``in_vec0``, ``in_vec1``, ``xlane_in2``
     - The issue word and configuration bus come along the spine, and the clock near the middle of the edge is where
       the top's tree drops into the tile. ``xlane_in2`` (partner 7 - *i*) comes from the tile straight across the spine.
   * - East, north to south
     - For each stage *s*: ``xlane_out`` and ``xlane_in1`` bits of stage *s*. Then ``out_word1``, ``out_word0``,
       ``out_valid``
     - Stages run from north to south. The result words go east to the output band.
   * - West, north to south
     - For each stage *s*: ``xlane_in0`` and ``xlane_in3`` bits of stage *s*
     - In-row partners one tile away
   * - South
     - none
     -

A lane's in-row partners lie east for some lanes and west for others, so no pin side suits every lane. We put
``xlane_out`` and ``xlane_in1`` (partner *i* xor 2, two tiles away) on the same edge, which keeps that link at exactly
two tile pitches (180 um) in either direction. Partners *i* xor 1 and *i* - 1 are one tile away, and with their inputs on
the west edge the longest of those links is 168 um, when the partner lies east. For example, lane 1 receives lane 0 on
``xlane_in0`` over 12 um of channel, while lane 2 receives lane 3 over 168 um that cross lane 2 itself on M6.

Tile power grid
---------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - VDD and VSS followpins on the row edges
     - 0.018
     - 0.54 each net
   * - M5
     - VDD and VSS straps over the whole core height, which are also the tile's supply pins
     - 0.216
     - 5.4 each net, VDD 2.7 east of VSS

In tile coordinates the VSS straps are centred at x = 1.62 + 5.4 *k* um (15 straps) and the VDD straps at
x = 4.32 + 5.4 *k* um (14 straps), from y = 1.07 to 77.77 um at *S* = 3. The core is 14.2 pitches wide, and this offset
leaves no rail end more than 3.24 um from a strap of its net. The first layout put VSS at x = 2.28 + 5.4 *k* um, so the
VSS rails ran 5.28 um from the core's east edge to their last strap, and the tile's VSS drop read 0.68% there
(run ``tile_route_s3``).

The top's M8 stripes run east to west over the tiles, so each of them crosses every M5 strap, and the top's via stacks
land where a stripe meets a strap of its own net. Each net's stripes are at most 20 um apart, with one within 10 um of
each tile edge, and they are symmetric about the spine's centre line (Flensburg-PCU design review, DR-13). Because row 1
is mirrored, both rows then see the same landing rows in tile coordinates, and the tile's own IR run is fed at those
points: every strap x above, at every landing row y.

We estimate the drop along a strap at about 14 mA a tile. Each strap serves a 5.4 um band, so it collects about 13 uA
per um of length, and the 0.216 um strap has about 2.1 ohm per um. Between two landings 20 um apart the worst drop is
13 uA/um x 2.1 ohm/um x (20 um)\ :sup:`2` / 8 = 1.4 mV, which is 0.22% of 0.63 V. A strap end fed from 10 um away
drops the same. Inside the core no rail runs more than 2.7 um to a strap of its net, and 3.24 um at its edges. That
leaves about half of the tile's 0.5% share of the IR limit to the vias and followpins.

Tile scan chains
----------------

Every flop is a scan flop (``SDFHx1``), swapped in after floorplanning. After global placement the flops are grouped by
the clock net that reaches them, which is one group for each of the 20 clock gates and one for the free-running flops.
Neighbours in a chain then share a gate and see much less of the tree's skew on their QN to SI path, which has no
logic. The groups are taken west to east by their centre, each in serpentine order through 5.4 um bands from north to
south, and the sequence is cut into two equal chains from ``scan_in[k]`` to ``scan_out[k]``. ``SDFHx1`` has only a QN
output, so each flop inverts what it passes on, and a value shifted in reaches flop *n* of a chain inverted *n* times.
At *S* = 3 the chains are 1,581 and 1,582 flops long (run ``tile_route_2``).

Tile port budgets
-----------------

The tile's budgets count from the mean clock arrival at its registers. The top drives the tile's clock pin early by the
tile's insertion delay, so top registers, tile registers and macros see the same edge. One cycle is 1,176 ps, and
1,141 ps remain after the 35 ps setup uncertainty. The 5% derates apply inside each part.

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``in_valid``, ``in_vec0``, ``in_vec1``, ``in_scalar``, ``in_index``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - Issue register and configuration bus register in the west band
     - 700, 20
     -
   * - ``rst_n``, ``scan_en``
     - Reset register and scan enable in the south band
     - 700, 20
     -
   * - ``xlane_in0`` to ``xlane_in3``
     - Partner's cross-lane register
     - 500, 20
     -
   * - ``xlane_out``
     - Partner's FU input register
     -
     - 891, -20
   * - ``out_valid``, ``out_word0``, ``out_word1``
     - Output registers in the east band
     -
     - 700, -20
   * - ``scan_in``, ``scan_out`` in ``func``
     - Top scan flops
     - 700, 20
     - 700, -20
   * - ``scan_in``, ``scan_out`` in ``shift`` (10 ns clock)
     - Top scan flops
     - 5,000, 20
     - 5,000, -20

Issue word and configuration bus. The farthest tile pin is about 360 um from the west band (the band, three tile pitches
of 90 um along the spine, and up to a tile width along the spine edge). Repeated in the spine, that is about 250 ps with
the register's clock-to-output. Inside the tile each of these inputs goes straight into the tile input register or the
configuration bus register, both placed at the spine edge. We give the top 700 ps and leave 441 ps to the tile, which
uses under 150 ps. ``rst_n`` and ``scan_en`` come from the south band over a similar distance and get the same budget.

Result words. The tile output register drives its pins on the east edge, and the output band is up to 360 um away (from
tile column 0), with the scalar output selection in front of the output register. The top gets 700 ps, and the tile
keeps 441 ps for clock-to-output and its own wire to the east edge.

Cross-lane. This is the one port path that spans the sending tile, the top and the receiving tile in one cycle: the
partner's cross-lane register, its ``xlane_out`` pin, up to 180 um of top wire over a neighbouring tile with one repeater
in the channel, the receiving tile's ``xlane_in`` pin, operand select and the FU input register. We split the 1,141 ps
as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Sender, clock to ``xlane_out`` pin
     - 250
   * - Top wire between the pins
     - 250
   * - Receiver, ``xlane_in`` pin to FU input register with its setup
     - 641

The input delay of ``xlane_in`` is the sender's part plus the wire, 500 ps, and the output delay of ``xlane_out`` is
the wire plus the receiver's part, 891 ps. Both tiles are the same block, so the two budgets meet exactly in one cycle.

Hold. Every input has a minimum delay of 20 ps, about the fastest clock-to-output of an LVT flop at FF with no wire.
Every output has a minimum delay of -20 ps, so no output of the tile changes earlier than 30 ps after the clock edge
(20 ps and the 10 ps hold uncertainty). That covers the 20 ps that the receiving tile assumes on ``xlane_in``.

Scan. In ``shift`` both clocks run at 10 ns, and the scan ports get 5,000 ps as at the top. In ``func`` they have the
budget of the other control inputs.

Top outline
-----------

The top's outline is computed by the floorplan script from the tile's real size and four bands, and is fixed at RTL
freeze. The width is rounded to a multiple of 0.432 um (site and M5 pitch) and the height to 2.16 um (row and M4 pitch).

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - Holds
   * - Tile array
     - 4 *W* + 3 x 12 by 2 *H* + 12
     - Eight tiles, 12 um channels, the spine between the rows
   * - West band
     - 4 x 2 + 2 x 8.36 + 23 = 47.72
     - FIFO ``vin0``'s logic, two FIFO macro columns with their 2 um halos, then ``vin1``'s logic and the issue
       register
   * - East band
     - 15
     - Output unit and both scalar output buffers
   * - North band
     - 15
     - Pass-through stage 1
   * - South band
     - 45
     - Pass-through stage 2, AXI4-Lite slave, configuration, counter chain, issue unit, clock and reset entry

With the planned tile of 77.76 um the die is 409.968 x 226.8 um (1.81:1). With the tile at *S* = 3 (75.24 um) it
became 399.6 x 222.48 um. The routed tile is 78.84 um square, and with channels drawn at 11.95 um the die is
413.856 x 228.96 um (94,757 um\ :sup:`2`, 1.81:1). ``make check-top-floorplan`` measures the channels at 11.928 to
11.976 um. The tiles and macros take 51,599 um\ :sup:`2` of the 94,113 um\ :sup:`2` core and their halos 6,264
um\ :sup:`2`, which leaves 36,250 um\ :sup:`2` for 6,299 um\ :sup:`2` of the top's placed cells (17.4%, run
``top_place_5``). Routed, the top's cells fill 21.5% of that area (run ``top_route_12``). The outline is
set by the bands and the tile array, not by the top's logic, which fills the bands to about a fifth.

Row 0 (lanes 0 to 3, west to east) is the south row and is placed as drawn. Row 1 (lanes 7 to 4, west to east) is the
north row and is mirrored about the x axis. Both rows then show the tile's north edge, with the issue, configuration and
clock pins, to the spine, and lane *i* sits across the spine from lane 7 - *i*. The tiles are placed with
``place_macro``, which puts the mirrored row on its own tracks.

FIFO macros
-----------

The two FIFOs take one column each in the west band, ``vin0`` outside and ``vin1`` inside. Macro *k* holds lanes 2\ *k*
and 2\ *k* + 1, so macros 0 and 1 face row 0 and macros 2 and 3 face row 1, and each column runs from macro 0 in the
south to macro 3 in the north. A column is 4 x 28 + 3 x 2 = 118 um tall, 122 um with its halos, and is centred on the
spine. A ``fakeregfile_64x64`` has all 208 signal pins on one 28 um edge, on M4 at a 0.096 um pitch, and blocks M1 to
M4 over its whole outline.

From the die's west edge the band holds, in order:

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Holds
   * - West strip
     - 8.0
     - FIFO ``vin0``'s logic and the port buffers of the west-edge inputs beside the columns
   * - Outer column
     - 2 + 8.36 + 2
     - ``vin0``'s four macros, pins facing west to the west strip
   * - Inner column
     - 2 + 8.36 + 2
     - ``vin1``'s four macros, mirrored about the y axis, pins facing east
   * - East strip
     - 15.0
     - FIFO ``vin1``'s logic and the issue register

Each column's pins thus face a strip of their own logic. The scalar FIFOs sit at the band's ends, beside their pins
(Unit regions).

West band routing budget
------------------------

Over a macro column only M6 runs east to west: the macros block M2 and M4, and M8 carries only the supply. Every
signal that must get across a column within its height therefore takes an M6 track over the whole column, and a track
is lost to it wherever a via stack of the grid sits on it. The global route keeps 10% of M6 in reserve. We count the
demand as the nets with a pin on each side of the column, both within its height, where a pin of the column's own
macros counts on the side it faces (``scripts/west_band_budget.tcl`` on the placed database).

.. list-table::
   :header-rows: 1

   * -
     - First plan (run top_route_2)
     - Present plan (run top_route_3)
   * - M6 tracks over a column's 118 um
     - 1,843
     - 1,843
   * - Lost to the grid's via stacks
     - 825
     - 225
   * - Usable (90% of the rest)
     - 916
     - 1,456
   * - Signals crossing the outer column
     - 256
     - 515
   * - Signals crossing the inner column
     - 853
     - 515
   * - Inner column's demand over usable tracks
     - 93%
     - 35%

In the first plan both columns faced east. The outer column's pins faced the back of the inner column across 4 um of
halo, so its 832 pin nets all climbed to M6 and crossed the inner column, and the 23 um strip east of the columns took
those crossings, the inner column's own 832 pin nets, the FIFO logic, the scalar FIFOs and the issue register. The grid
made it worse: each macro had an M8 stripe every 2 um, and the via stack from its M5 straps to every stripe left an M6
pad 0.99 um tall under it, which took half the M6 tracks over the columns (and broke the kit's 0.64 um limit on M6
width). The placer had put the input registers of macros 0 and 3 of both FIFOs north and south of the columns at the die
edge, so only 256 of the 512 vector inputs crossed within the columns' height. The global route's demand beside the
inner column reached 1.18 times the usable M6 tracks, and after three passes of the detailed router about 7,600 of its
10,168 markers lay within 20 um of the inner column.

The other layers carry no crossing. M2 and M4 stop at the macros, and M3, M5 and M7 run north to south. They serve
the strips instead: each macro's 208 pins leave its edge on M4 at every second track into the 2 um halo, and climb to
M3 and M5 there. A 15 um strip has about 310 M3, 230 M5 and 210 M7 tracks for its own north-to-south wiring after the
reserve, and the grid's via stacks there sit on the M5 straps, which the tracks already leave out.

In the present plan the outer column faces west, and ``vin0``'s input register, pointers and write-mask ties sit in the
west strip beside its pins. What crosses the columns is ``vin1``'s 256 data inputs, on their way from the west edge to
``vin1``'s input register, and ``vin0``'s 256 read data bits, on their way to the issue register, with a few flags. The
via stacks now have three rows of cuts, whose M6 pads are 0.21 um tall, so the grid takes 225 tracks instead of 825.

Unit regions
------------

Each unit of the top is held in its band by a region found from the instance names. A cell joins the band whose
prefix in the table matches the longest part of its name. Each region is shrunk onto whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Band
     - Instances
   * - West strip, beside the columns
     - ``u_vin0``
   * - East strip, beside the columns
     - ``u_vin1``, ``u_issue_register``
   * - West band, north of the columns
     - ``gen_sin[0]``, ``gen_sin[1]``
   * - West band, south of the columns
     - ``gen_sin[2]``, ``gen_sin[3]``
   * - East
     - ``u_output``, ``u_sout0``, ``u_sout1``, and the scalar outputs' lane and word selects ``u_config/sout_lane*`` and
       ``u_config/sout_word*``
   * - North
     - ``u_passthrough/north_*``, ``u_passthrough/pt_in_credit`` (stage 1 registers)
   * - South
     - the rest of ``u_passthrough``, ``u_axi_slave``, ``u_config``, ``u_counter_chain``, ``u_issue``, and the
       scalar buffers' holding flags ``u_sout0/holding*`` and ``u_sout1/holding*``

The scalar FIFOs keep their entries in flops behind wide read multiplexers. In the first two routed tops they shared the
strip beside the macro columns with the vector FIFO logic and the issue register, which filled that part of the strip to
55 to 76%. They now sit at the band's ends, FIFOs 0 and 1 north of the columns and FIFOs 2 and 3 south of them, each
beside its own input pins, and only their heads and flags reach the issue register. The two strips' regions also cover
the macro column whose pins each faces, up to the middle of the 4 um gap between the columns. The resizer puts a hold
cell or a repair buffer for a macro input at the macro, and the legalizer then takes it to a row of the region it has
joined. In the first run of the present plan the east strip's region covered both columns, so the hold cells of
``vin0``'s macro inputs went east of the inner column, their nets crossed both columns twice, and global route kept 29
overflowed cells over the inner column's southern macro (run top_route_3). Two earlier trials moved them too. With the
same split (run top_grt_4) the clock tree's latest leaf net came 173 ps after the first routed top's, because the tree
builder's own tree reached the band's corners late. With all four below the columns and all scalar ports there (run
top_route_2, trials), they drew the counter chain, the configuration and the issue unit into the south band's west end,
and global route overflowed heavily. The split keeps the pins where they were, so nothing else follows them.

The issue unit sits in the south band, beside the configuration and the counter chain, because its issue signal
starts the counter chain's six-level carry in the same cycle. Its links to the FIFOs in the west band are a few
flags. Cells of the pass-through that only stage 1 registers drive, such as their output inverters, join the north band too,
so that ``pt_in_credit`` does not make a round trip to the south band.

Two kinds of register sit away from their unit. The lane and word selects are configuration registers, but they steer
every lane's result words into the scalar buffers, and from the south band they cost 61 ps of setup there. The holding
flags feed busy, and busy gates the start of a program, which resets all six counter levels in the same cycle. From
the east band that path missed by 100 ps. With both moved, the placed top missed by 28 ps, all in the counter chain
(commit 4434512).

The regions run to the die edges, so the port buffers are added before global placement and each joins the band that
holds its pin. Without that, global placement could not bring a buffer to its pin and diverged (GPL-0305). Repair buffers,
clock gates outside the units and the top's reset register stay free and may use the channels. A free cell can't be
legalized inside a band, so before each legalization a repair or tree buffer that lies in a band joins that band's
group, and the flow's own legalization after the clock tree and global route gets the same 150 um displacement limit as
detailed placement. Without that, the first clock tree stopped with DPL-0036 on tree buffers over the tiles.
The repairs after global route and on the routed top legalize without it. Once new cells joined a band, the legalizer
rebuilt that band's whole group, and after the repair after global route of run top_route_7 it displaced cells by
927 mm in all (HPWL +40%). With the unchanged cells locked it stopped with DPL-0017. With the unchanged cells locked
and the new cells left out of the groups, each new cell that lay inside a band had to leave it, since the legalizer
keeps a region's rows for its group. That was cheap after the slew repair alone (HPWL +0.4%), but the hold repair's
cells stand beside the flops in the bands, and after the whole repair the legalization displaced cells by 196 mm
(HPWL +19%), both on the same placed top of run top_route_7. The repairs therefore
lock every unchanged cell, take the bands' groups and regions out of the design, legalize the new and resized cells,
and put the bands back, each new cell that lies wholly in a band joining it (``flow/pcu/repair_common.tcl``). After
the whole repair after global route of run top_route_8 that moved 4,684 cells by 4.1 mm in all, none more than
6.9 um (HPWL +0.3%).

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M6
     - ``vin0_data`` and ``vin1_data`` bits interleaved beside the macro row that stores them, ``sin0`` and ``sin1``
       with ``vin0`` valid and credit north of the macro columns, ``sin2`` and ``sin3`` with ``vin1`` valid and credit
       south of them
   * - East
     - M4
     - ``vout_data`` lanes 0 to 3 beside row 0 and lanes 4 to 7 beside row 1, ``vout_valid`` and ``vout_credit`` at
       the spine, ``sout0`` below the array and ``sout1`` above it
   * - North
     - M7
     - ``pt_in_data``, ``pt_in_valid``, ``pt_in_credit`` at a 0.512 um pitch, in two halves around a 32 um gap
   * - South
     - M7, M5
     - ``pt_out_*`` at the same x as their ``pt_in_*`` partners, so that stacked units abut. In the gap, on M5: the
       AXI4-Lite write channels, ``clk``, ``rst_n``, ``scan_en``, ``s_axi_aclk``, ``s_axi_aresetn``, the scan ports and
       the AXI4-Lite read channels, west to east

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Followpins in the top's own rows
     - 0.018
     - 0.54 each net
   * - M5
     - Straps in the bands and channels, over the FIFO macros to reach their M4 pins, and one pair at the west end
       of the rows east of the macro columns
     - 0.12
     - 4.32 (2.16 over the macros)
   * - M8
     - VDD and VSS stripes over the whole die, and over each FIFO macro a stripe pair of its own every 4 um
     - 1.0
     - see below (4 over the macros)
   * - M9
     - VDD and VSS stripes and the top's supply pins, VSS centred at x = 5.43 + 10 *k* um and VDD 5 um east of it
     - 1.6
     - 10 each net

Over each tile row a net's first stripe is 3 um (VDD) or 6 um (VSS) from the row's spine edge and its stripes are spaced
evenly, (*H* - 9) / (*n* - 1) apart with *n* the smallest count that keeps the spacing at 20 um or less. For the routed
tile's *H* = 78.84 um that is five stripes of each net, 17.46 um apart, and the last one lies 3 um (VSS) or 6 um (VDD)
inside the far edge. The spine gets a pair of its own at its centre line, VSS 1.5 um south of it and VDD 1.5 um north,
since the rows' nearest stripes of one net lie up to 24 um apart across it. In the second routed top, which had no such
pair, the sign-off's IR run read its worst VSS drop (1.53%) at clock buffers in the spine beside the macro columns.
Every tile gets 145 via stack landings on its 29 straps. The south row takes the mirror image of the north row about the
spine, so every tile sees the same stripes in its own coordinates. The bands get stripe pairs at the same spacing. The
tiles' M5 straps meet the M8 stripes through via stacks, and no other shape of the top lies on M6 or M7 over the tiles.
Every stack from M5 to M8 is limited in its rows of cuts. With the full width of the 1 um stripe, each stack left an M6
pad 0.99 um tall, over the kit's 0.64 um limit for M6 width, and the sign-off's DRC of the second routed top marked 726
of them in its sampled windows. Three rows leave a pad 0.21 um tall. The cuts fell to about a fifth, and the sign-off's
IR run of top_route_3 read 2.31% on VDD and 1.92% on VSS, its mean drop up from 0.67 to 1.07 mV (top_route_4 read
2.30% and 1.94%). The stacks over the tiles and the FIFO macros keep three rows: the tiles' landings stay as they are,
and the M6 tracks across the macro columns stay free. The top grid's own stacks in the bands and channels have seven
rows, whose pads are 0.522 um tall (read from the floorplan database of top_route_5), under the limit.

The worst drop of top_route_4 lay at the west end of the rows east of the inner macro column, at the clock leaf buffer
``clkbuf_leaf_4_clk`` (33.6 um). Those rows start at x = 32.72 um, at the edge of the column's halo, and the nearest
strap pair (about x = 32.0 um) lies in the halo, where it meets no rail. The first cells of each row, clock leaf and
balance buffers among them, drew their current about 3.7 um along the 18 nm rails to the next pair. The grid now has a
pair of its own just inside the rows' west end, VDD at 32.97 um and VSS at 33.24 um, over the whole height of the die.
The two straps stand 0.15 um apart, since at the pair's usual 0.072 um the second strap was not drawn.

We judged the two changes on the routed database of top_route_4, with its grid taken up and drawn again and a static
drop computed by the flow's solver from the slow corner's power at an input activity of 0.2 and 0.63 V. That is a
relative measure, not the sign-off's, which read 16.1 mV on VDD for the same database where this one read 12.8 mV:

.. list-table:: Worst static drop, VDD and VSS, on the routed database of top_route_4
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - As routed (three rows everywhere)
     - 12.8
     - 10.9
   * - Seven rows in the bands and channels
     - 11.3
     - 9.6
   * - Seven rows and the pair at the rows' west end
     - 6.9
     - 6.1

With both, the worst points move to the FIFO macros: VDD at the inner column, VSS at the outer one. The sign-off's IR
check of top_route_5, the first routed top with this grid, passes with 1.27% (8.87 mV) on VDD and 1.11% (7.80 mV) on
VSS, worst at the same macros (``u_vin1/gen_macro[0]`` and ``u_vin0/gen_macro[2]``).

After the grid is built, the flow collects the via stacks that land on each tile's M5 straps, turns them into tile
coordinates and stops if any tile differs from the others. The points go to ``pcu_tile_power_sources.toml`` in the
top's results folder, in the form of ``power.sources`` for the tile's own IR run.

The FIFO macros take 2 mW each (the specification's figure for the sign-off's IR run), all in the west band, and
their supply pins are M4 rails across the macro. In the first routed top (run top_route_1) the macros reached the M8
stripes only through their 0.12 um M5 straps, up to 14 um long, and the M9 stripes, 20 um apart for each net, put only
VSS over the outer column and only VDD over the inner one. The sign-off's IR run read 6.6% of drop on VDD and 4.3% on VSS,
at the macros, against 1.5%. Each macro now has M8 stripes of its own every 4 um, joined to its M5 straps below and to
the M9 stripes above, and the M9 stripes are 10 um apart for each net, so that both nets cross both macro columns. M8
carries no signals, and the M9 stripes land on the tiles' M8 stripes only, so the tiles' via stack landings are
unchanged.

The first grid also had M6 straps in the bands. pdngen could not close its channel repair with them between the tiles
(PDN-0179), and the M8 stripes already spread the supply sideways every 20 um, so the top has none. M6 stays free for
the west-edge inputs over the macros.

Routing
-------

The top routes signals on M2 to M7. Over the tiles only M6 (horizontal) and M7 (vertical) are free, less the via stacks
under the M8 stripes. Up to the second routed top each stack blocked about 1 um of M6 at every strap it landed on,
which took 176 of a row's 1,231 M6 tracks. With three rows of cuts a stack blocks 0.21 um, about four tracks, so the
ten stripes over a row take about 40. The global route keeps 10% of M6 and M7 in reserve and 25% of the lower layers
(``flow/pcu/global_route.tcl``). The specification (Known risks) expected about 770 wires across the
middle of a row (512 cross-lane, 128 FIFO slices, 128 result words). The first trial global route found at
most 171, because the cross-lane links to neighbours meet in the channels and the issue word and result words do not
cross the rows. The spine is the crowded part instead: it carries the issue word, the configuration bus and
``xlane_in2`` of every tile, and its M6 is over capacity along its whole length.

Repeaters of the top can stand only in the bands, the channels and the spine. Before global route the flow estimates
signal wires with M6's resistance and capacitance for horizontal wire and M7's for vertical (``flow/pcu/layer_rc.tcl``),
since every long net of the top runs over the tiles on those layers. With the platform's estimate of the lower layers
(32 ohm/um against 12), the placement's repair cut each net that crosses the array into pieces that a buffer can
drive at 320 ps: the top after its clock tree had 5,223 repeaters in the channels and the spine, the 514 pass-through
wires took two each, and the wires gathered at the channel mouths, where global route overflowed. With the M6 and M7
estimate a buffer drives 301 um instead of 173, placement inserted 3,936 buffers instead of 6,230, and the pass-through
wires take one repeater each, in the spine under their own column (run ``top_grt_3``).
The global route then converged with no overflow, but its parasitics showed the estimate too low for many nets,
which the router puts on M2 to M5 in the spine and the channels: the repair after global route found 1,615 slew
violations, and its buffers, dropped on routes over the tiles, had to be legalized up to 136 um away, so the first
routed top was made without it (run ``top_route_1``). Since run top_route_8 the repair after global route runs by
default, its new cells legalized as described under Unit regions. A trial estimate that averaged
M4 and M6 for horizontal wire and M5 and M7 for vertical wire, with which a buffer drives 300 um (259 um on M4 and M5,
356 um on M6 and M7, by ``rsz::find_max_wire_length`` at SS), placed 4,903 repeaters instead of 3,936, most of them in
the spine, and the spine's overflow grew (run top_grt_4). The estimate therefore stays on M6 and M7, and the slews
that the routed parasitics show are left to a repair on the routed database.

That repair could not work from a Steiner tree either. The nets that kept pins over the limit after three ECO passes
(``top_route_12``) do not run where any tree of their pins would put them. They go round a tile on M2 and M3 through a
band, or run up to 251 um of M7 over a tile row, 144 to 428 um of wire each. The slew ECO (``flow/pcu/eco_slew.tcl``)
therefore reads each such net's routed wire from the database and puts a buffer on that path, at the point where the
delays of the two parts are nearest and a cell can stand. On ``top_route_12`` it put 235 buffers on 224 nets (92 in
the north band, 73 in the south band, 28 in the spine, 19 in the channels and 23 in the west and east bands), and the
judge of its global route read no pin over 320 ps. Its detailed route, with every signal net routed again along the
kept guides, ended clean after twelve passes, and the sign-off then found 3 pins over the limit at SS and 13 at FF,
the worst 21.6 ps over (run ``top_route_13``). A second pass at a target of 300 ps put 6 buffers on 6 nets and routed
again only the changed nets and the clock nets. Its sign-off found no pin over the limit, the worst at 299.7 ps (run
``top_route_14``).

The slew ECO now does all the work after the first detailed route, with a setup repair added, and every wire is kept
but the clock nets' and the changed nets'. On the top of the current RTL the first pass (275 ps) put 468 buffers on
387 nets and 253 hold buffers, and each pass routed clean in about half an hour (run ``top_route_18``).

The tree builder gives the root nets of every clock tree double spacing, and each clock gate starts a tree of its own.
In the east band, 14 um wide, the 24 entry gates of ``u_sout1`` put 48 such nets side by side, and the first
detailed route did not converge there (41 violations after ten passes, run ``top_route_17``). We take the rule off
every net of a gated subtree before the detailed route (``flow/pcu/pre_route.tcl``) and keep it on the trees from the
clock ports. The same global route then routed clean after seven passes in 37 minutes (run ``top_route_18``).

Top clock tree
--------------

The tree builder puts the tiles, the FIFO macros and the 110 clock gates on one tree and the free flops on another,
and balances each clock gate as a sink without the subtree behind it. On the placed top that left the ``clk`` flops
between 521 and 687 ps at SS, the gated ones late, while the port budgets count from their mean arrival. After the
tree the flow therefore measures every leaf net, the net that drives flops, macro clock pins or a tile's clock pin,
and puts buffers in front of the sinks of each early leaf net, one a round at their centre, until each lies within
20 ps of the latest (``flow/pcu/clock_balance.tcl``). A tile's pin counts with the tile's own insertion to its
registers, 211 ps at SS, so the tile's registers line up with the top's. The first run put 2,447 buffers in front of
leaf nets and brought every leaf to within 20 ps of 721 ps (run ``top_cts_1``).

The first buffer that the balance puts on a leaf net is a BUFx12f in front of its sinks, and every later one goes in
front of that buffer. When each new BUFx4 went in front of the sinks, the last one drove up to 45 flops, and the
flops' clock transitions reached 148 ps at SS after the tree (run top_route_3, first run). With the BUFx12f the worst is
77 ps at SS, and 53 of the 6,556 ``clk`` flops lie over 60 ps. The sign-off holds every clock pin to 60 ps at TT.
In the north band the tree's leaf nets run along the band, and one BUFx12f head drove 38 flops over 172 um, 135.6 ps
at SS and 128.2 ps at TT after routing (the copy of top_route_5 repaired after global route). The balance therefore
splits a leaf net's sinks at the median of their longer extent until each part spans at most 40 um, and gives each
part its own head (run top_route_6).

The leaf balance puts all the delay that a gate's registers need between the gate and them, so the gate itself was
clocked about 300 ps before its registers, and its enable's setup check lost as much. On top_route_6 the enable of a
``u_sout1`` entry gate, reached from ``u_tile0/out_valid``, missed setup by 512.6 ps with the gate clocked at 403.5 ps
and the tile's pin at 703.7 ps. Before the leaf balance, the flow therefore puts buffers in front of each clock gate,
one a round, while every leaf net below the gate stays at least 50 ps before the target (a BUFx4's 25 ps and the
balance's 20 ps tolerance). The leaf balance then adds the rest below the gate. In run top_route_7 this put 179
buffers in front of 87 of the 110 gates and moved the gates' mean clock arrival from 501.4 to 545.7 ps. The worst
enable setup after the tree step went from +84.5 to +157.0 ps with placement parasitics (the same placed top with and
without the change). The leaf balance then needed 883 buffers instead of 1,826, since one chain in front of a gate
serves all its leaf nets. The flops' arrivals stayed as they were (645.7 to 724.2 ps).
The gain is about two to three buffers a gate, not 300 ps: the tree builder's own subtree below a gate (three levels
for 32 flops) stays.

Global route takes the tree's nets where the spine is crowded, and a long net's delay then grows most. In run
top_route_3 one balance buffer drove the clock pins of tiles 0, 1, 6 and 7, and global route took its net of 103 um
half-perimeter through the north band (389 um), so those tiles' pins came 310 ps later than at the tree step. A BUFx24
that drove 13 leaf buffers of the west band over 361 um came out 171 ps later. So the flow splits every tree net
longer than 100 um before the leaf balance, and gives every tile's clock pin a buffer of its own at the pin. With
global route parasitics the flops then spread over 138 ps instead of 273 ps, and the tiles' registers come 54 ps after
the top's flops instead of 115 ps (run top_route_4).

The splits did not end the detours. Each global route gives the spine's full M4 and M6 tracks to whichever nets its
rip-up order favours, and each new global route detoured other upper nets of the tree: on run top_route_7 the tile
pin net of tiles 0, 1, 6 and 7 ran 378 um for 100 um of half-perimeter, and those tiles were clocked about 150 ps
after tiles 2 to 5, in the global route's parasitics as in the routed top, while the tree's own estimate had the eight
within 13 ps. The repair after global route cannot hold against that: on run top_route_8 it left +1.6 ps setup and
+15.0 ps hold, and the global route after it, which detoured other tree nets, read -362.6 ps and -90.5 ps. With
``TOP_CLOCK_FIRST=1`` every whole global route therefore routes the clock nets first, alone, then the other nets
without them, and hands the clock nets' own routes to the detailed router (``flow/pcu/clock_first.tcl``). The
clock nets then take the direct tracks and the signal nets share what is left, which the global route still resolves
without overflow. On run top_route_9 the tiles' clock pins lay within 9 ps of each other at SS with the parasitics of
both global routes, one clock net of more than 20 um ran over 1.6 times its half-perimeter (11 on
top_route_8), and the repair after global route held: -5.2 ps setup and +13.1 ps hold after the new global route.
Keeping a share of the tracks for the clock nets in the second route overflowed (run ``top_route_9``).

The tree builder clusters sinks by its own cost, and one of its leaf nets on run top_route_9 held two
``u_sout1`` read pointers 86 and 93 um from its driver together with two north passthrough port registers 16 um from
it. The read pointers' clock transition reached 84 ps at TT, and the long wire made ``u_passthrough/pt_in_credit`` the
latest port register. The ECO on the routed top therefore moves every register more than 60 um from its leaf driver
to the nearest leaf of the same clock within 20 um that drives registers alone (``flow/pcu/eco.tcl``). On run
top_route_10 it moved exactly those two, the worst clock transition fell to 32 ps at TT and the port skew to 52 ps at
FF (limit 58.8 ps).

The tree that the floorplan needs is much shallower than the tree builder's. The clock pin stands in the middle of the
south edge, and the tiles' clock pins in the middle of each tile's spine edge, at most 277 um from it (153 um along the
spine and 124 um up to it). A trunk repeated every 100 um on M5 and M6 costs about 37 ps per 100 um at SS (a BUFx12f
and 100 um of wire at 19 ohm/um and 0.17 fF/um), so the tile pins need about 110 ps plus the root buffer, about
140 ps. The tile adds its own 211 ps, so the top's flops and the FIFO macros must see the edge at about 350 ps. The
farthest of them, in the band's north-west corner, lies 417 um from the clock pin, about 155 ps of trunk plus a clock
gate and a leaf net, so every branch of the top needs delay added, not taken away. The tree builder's tree puts the
leaf balance's target at 680 to 740 ps (runs top_route_2 and top_route_3), about twice what the floorplan needs, and
its depth is what the 5% derates multiply. A trunk of our own from the clock pin up to the spine and along it, with
taps for the tile pins, the macro columns and the bands, is not built yet.

The ``axi_clk`` tree has about 100 flops and came out 491 ps before ``clk`` (run ``top_cts_1``). Buffers at its root, added one at a time,
bring its flops' mean arrival within 25 ps of the ``clk`` flops' (32 buffers in run ``top_cts_1``, 29 in the tree of run ``top_route_7``, which the later routed tops keep).

The port budgets count from the mean arrival, and the sign-off derates the clock paths by 5% each way. An input's
hold check therefore sets the early arrival at the reference register against the late arrival at the capturing flop,
about 45 ps apart at FF at this insertion, and every input port needs that much delay after its port buffer.

Top scan chains
---------------

The top's 6,656 flops are swapped for scan flops after floorplanning. After global placement the 6,556 ``clk`` flops
are ordered as in the tile, by clock net and in serpentine bands, and cut into 16 slices of 409 or 410. The slices go
west to east to the chains in the order of their tiles' columns. Chain *k* enters tile *k*/2 from ``scan_in[k]``,
through the port buffer as the RTL joins them, runs through the tile's chain *k* mod 2, and leaves it for its slice of
the top's flops, which ends at ``scan_out[k]``. The 100 ``axi_clk`` flops, found by tracing the clock from
``s_axi_aclk``, end the chain whose slice ends nearest to them, behind the lockup latch ``scan_lockup_latch``
(``DLLx1``, open while ``clk`` is low). Top chains are 1,990 to 2,091 flops long with the tiles' chains (run
top_route_2). Every chain ends on a buffer of its own, placed at its ``scan_out`` port on the south edge.

In the first routed top (run top_route_1) the chains went through the top's flops first and then through the tile, so
each tile's scan inputs were driven by a top flop, and the sign-off's equivalence checks found 16 tile inputs that
differ from the RTL. With the tile first, every tile input keeps the RTL's function. Its chains' port buffers also
stood at the tile's pin in the spine and drove up to 230 um of wire to the port, at up to 435 ps of transition (run
top_grt_3). The long wire is now the top's last scan net in front of the buffer, which the placement's repair
buffers.
