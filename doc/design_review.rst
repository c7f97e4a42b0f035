Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each finding below was shown with a concrete failing case, and its fix is now part of Flensburg-PCU specification. DR-11
to DR-13 come from a second review of the revised plan. Testbench runs are named by their plusarg. The status is that of the runs recorded under ``runs/`` and of the
testbench at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Issue reserved a ``sout0`` link credit for the whole lane latency. At *S* = 4 a credit taken at cycle 0 is usable
       again at cycle 21, so eight credits allow 8/21 = 0.38 vectors per cycle.
     - High
     - Each scalar output has a 24-entry buffer. Issue reserves a buffer slot and the buffer sends under the link's
       credits. The vector output keeps issue-time credits and needs 3\ *S*\ +9 of them from its receiver.
     - ``+test=backpressure`` (both scalar outputs into 8-credit receivers that free one entry a cycle),
       ``+test=workload``
     - Passes: ``vectors_per_kcycle`` 1000 in ``+test=workload``, and ``+test=backpressure``
   * - DR-2
     - A program ended at its last issue while that vector was still in the lanes. A configuration write accepted right
       after could change stage 3 under it, and disabling ``sout1`` stranded reserved credits until no ``sout1`` program
       could issue.
     - High
     - The unit stays busy until an in-flight count, raised at issue and lowered at output, is zero. Done, the next
       start and configuration writes wait for it.
     - ``+test=axi`` (trip count one, a write landing in each of the 20 cycles after the last issue)
     - Passes
   * - DR-3
     - After a start write, ``s_axi_aresetn`` alone cleared the request toggle while the core echo stayed set, so the
       start was applied twice. ``rst_n`` alone held the echo low and replayed an old write with unknown contents.
     - High
     - While either reset is asserted, the echo follows the toggle. A write cut off by a core reset returns SLVERR and
       changes nothing. A write counts from its first handshake, so one whose address or data is still missing when
       the slave samples ``rst_n`` low is answered SLVERR when the other half comes, and never reaches the core.
     - ``+test=resets`` (each reset after an odd and an even number of writes, and in each core cycle of a write),
       ``+test=splitreset`` (a ``SOUT`` write and a start split across a core reset in both orders, the first half
       up to two edges before the reset), four-state reset simulation
     - Passes, with the four-state reset check (run ``check_reset_x``)
   * - DR-4
     - ``rst_n`` alone, with 40 vectors queued in ``vin0``, left the sender holding 88 credits for 64 entries. The
       output credit counters restarted at zero while the downstream unit sent no new burst, so nothing issued again.
     - High
     - ``rst_n`` is the fabric reset, shared with every link partner and pass-through neighbour and released within 3
       cycles at all ends. Each receiver starts its credit burst 4 cycles after its reset ends.
     - ``+test=resets`` (link models released at skews of 0 to 3 cycles), ``+test=credit``
     - Passes
   * - DR-5
     - A program waiting on a sender that stopped early could never end, and every configuration write then returned
       SLVERR. A counter with stride 0, or one that overflows (bound 0xFFFF_FFF0, stride 0x20), never wrapped.
     - Medium
     - A stop bit, accepted while busy, ends issue and lets the lanes drain. Each counter level wraps on its trip count.
     - ``+test=axi`` (stop, then a write returns OKAY), ``+test=counters``
     - Passes
   * - DR-6
     - With FU *s* reading bank *s*-1, FU 0 saw only its own issue word. An eight-lane sum needed four stages and could
       not be done at *S* = 3.
     - Medium
     - FU *s* reads bank *s* and the partners' bank *s* and writes bank *s*\ +1. Bank 0 is loaded from the tile input
       register.
     - ``+test=reduce``
     - Passes (at *S* = 3 the eight-lane sum uses all three stages)
   * - DR-7
     - Issues at *t* and *t*\ +2 with a gap between them. A single stage gate closed after the first vector entered, so
       its data stayed in rank 1 while its valid moved on to stale data in the bank.
     - Medium
     - One ICG per register rank, each enabled by the valid delayed to that rank.
     - ``+test=gaps`` (patterns 1-0-1, 1-0-0-1, random gaps at 50% load)
     - Passes
   * - DR-8
     - One column of eight 8.36 x 28 um macros is 242 um tall with its 2 um halos, against an outline 228 um tall.
     - High
     - Two columns of four, one per vector FIFO, about 122 um tall and centred on the tile array. The outer column's
       signals pass over the inner one on M5 and M6.
     - Top floorplan run with the real halos, ``check_placement``, the power grid and an early sign-off run, with its
       record under ``runs/``
     - Met: floorplan, placement and grid built (run ``top_place_4``), and the macros, placement and grid checks pass in
       the whole sign-off run of ``top_route_14``
   * - DR-9
     - The FU's second cycle held add (350 ps), normalize (330 ps), round (265 ps), special cases, select and write,
       about 1,150 ps against about 988 ps of logic at SS.
     - Medium
     - The product stays in carry-save form, and the 3:2 merge, carry-propagate add and leading-zero anticipation move
       to the first cycle (about 850 ps). The second cycle keeps the rest (about 800 ps). If it still misses, every
       operation gets a third cycle.
     - Tile trial synthesis and placement at SS with the worst path of each FU cycle, run ``tile_trial_synthesis``
     - Met: on the routed tile with extracted parasitics the first cycle has 8.0 ps and the second 5.8 ps of slack at
       SS (run ``tile_route_2``), and sign-off meets setup at +5.8 ps
   * - DR-10
     - The tile's IR run fed current over its whole M5 straps, and the top's run drew it at the via stacks, so neither
       saw the drop along a strap. At about 14 mA a tile on 0.12 um straps that drop is 0.18% at 19.5 um stripe spacing,
       0.71% at 39 um and 2.9% when fed at the tile edges only.
     - Medium
     - M8 stripes of each net at most 20 um apart over the tiles, and the tile's IR run fed at the via stack landing
       points through ``power.sources``.
     - The tile's sign-off IR run with those sources, compared with a flat analysis of one tile under the top grid, with
       its record under ``runs/``
     - Met: the tile's sign-off IR run fed at the 145 landings reads 0.43% (VDD) and 0.39% (VSS) against 0.5%, and
       ``make flat-ir`` with the top's grid over one tile reads 0.469% and 0.437% under the grid of run ``top_route_9``
       (0.55% and 0.52% under the earlier grid of run ``tile_route_2``), against the 2% that both levels share
   * - DR-11
     - Configuration registers clocked only by their write strobe can't be cleared by a synchronous reset. A random
       power-up enable (``sout1``, say) then makes issue wait forever.
     - High
     - Every configuration register is cleared on ``rst_n``, with the configuration clock gates held open during reset.
     - ``+test=resets`` from a random start state, four-state reset simulation
     - Passes from a random start, with the four-state reset check (run ``check_reset_x``)
   * - DR-12
     - The flush at the smallest normal number was ambiguous. FMA of BF16 0x1A00 times 0x9A00 plus 0x00800000 gives
       0x00800000 when rounded on the subnormal grid and 0x00000000 when rounded first and then flushed.
     - Medium
     - Round to 24 bits with an unbounded exponent, then flush below 2\ :sup:`-126`. The result is 0x00000000, in the
       interface and in the model.
     - The model's self-test, the function unit's unit test on ``tests/cases/fu``, ``+test=arith``
     - Passes in all three
   * - DR-13
     - With M8 stripes not symmetric about the spine, the flipped second tile row lands its via stacks at other tile
       coordinates than the first, so the tile's IR run, fed at one row's landing points, could miss the worse row.
     - Medium
     - Each net's M8 stripes are placed symmetrically about the spine's centre line, with a stripe within 10 um of each
       tile edge.
     - The top's power-grid script, which writes and compares the landing points of both rows
     - Done: the grid script finds the same 145 landings in all eight tiles (run ``top_route_12``)

West band review
----------------

The west band was redesigned after the second routed top (Flensburg-PCU floorplan, West band routing budget). The new
arrangement was reviewed from the requirements and the floorplan document alone, and each finding came with a failing
case. The status is that of the run that each row names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - DR-14
     - With the scalar FIFOs at the band's ends the tree builder's own tree reaches their flops late. Run top_grt_4,
       with the same split, found its latest leaf 173 ps after the first routed top's, and the leaf balance would
       delay every other leaf to it, which raises the input hold need and the derate pessimism.
     - High
     - A tree branch of its own for the band's ends, or leaves later than the balance target left as they are.
     - Open. The leaf balance aims at 696.6 ps and leaves three leaf nets later, at 717.2, 750.0 and 791.7 ps (736.3 ps
       and two later leaf nets, of the scalar FIFOs, in the first run). With the tree's long nets split (run
       top_route_4) it aims at 658.0 ps and leaves one leaf net later, at 704.8 ps. On the routed top of run
       ``top_route_14`` the tile registers arrive 5.9 ps and the macro clock pins 10.2 ps after the ``clk`` registers
       at SS, within the 30 ps limit (``make clock-tree-top``). A tree designed from the floorplan, which needs about
       350 ps (Flensburg-PCU floorplan, Top clock tree), is still to come.
   * - DR-15
     - The north scalar FIFOs' flags reach the issue unit in the south band over about 155 um instead of 85 um, about
       39 ps more on a path that starts the counter chain's carry.
     - Medium
     - Time the path, and register the FIFOs' occupancy in the issue unit if it misses.
     - Met without the register: on the routed top every setup path meets at SS, the worst at +38.2 ps (run
       ``top_route_14``, sign-off).
   * - DR-16
     - Three rows of cuts in the via stacks from M5 to M8 give each stack about a fifth of its former cuts, and no IR
       figure for the new grid exists yet.
     - Medium
     - Rerun the sign-off's IR on the new grid. The M6 limit of 0.64 um allows up to seven rows where IR needs them.
     - Confirmed, then fixed. The sign-off's IR run read 2.31% on VDD and 1.92% on VSS (1.19% and 1.53% before), and
       the mean drop on VDD rose from 0.67 to 1.07 mV, worst at a clock leaf buffer beside the inner column's halo.
       The top grid's own stacks now have seven rows (0.522 um pads), and the rows east of the columns got a strap
       pair at their west end. The sign-off's IR check of ``top_route_5`` passes with 1.27% on VDD and 1.11% on VSS.
   * - DR-17
     - The die-wide M8 stripes and the spine pair cross the FIFO macros, whose own stripes of the other net lie every
       2 um, which would short VDD to VSS.
     - High
     - Stop the die-wide stripes at the macro grids.
     - Not a fault: the grid generator cuts the die-wide stripes at the macro grids. A count of the M8 shapes of the
       placed top finds no VDD shape that overlaps a VSS shape.
   * - DR-18
     - The spine pair lands a via stack on every spine strap of its net, every 4.32 um, which takes 8 of the spine's
       187 M6 tracks on a layer that is the spine's bottleneck.
     - Medium
     - Land the pair on fewer straps.
     - Open. The trial global route of the first run left most of its overflow in the spine (261 of 424 overflowed
       cells), but the global route of the second run had 4 overflowed cells in the spine at its fifteenth round and
       converged with no overflow. Its rounds against the spine's congestion still took six of the clock tree's trunk
       nets out of the spine.
   * - DR-19
     - The strips' widths and the macros' hold needs were not derived. The west strip holds about 256 flops, 512 port
       buffers and the hold cells of the ports and of about 80 macro inputs a macro, about 35 to 40% of its area.
     - Medium
     - Derive the strip widths from their cell areas.
     - Open: the widths are not derived. In the first run the east strip's region reached over both columns, so the
       hold cells of ``vin0``'s macro inputs were legalized east of the inner column and global route failed there.
       Each strip's region now reaches the middle of the gap between the columns, and the west strip held its hold
       cells (6,765 in the whole top).
   * - DR-20
     - A macro whose origin is not on the M4 track grid puts its 0.096 um pin pitch off the 0.048 um tracks.
     - Medium
     - Snap the macro origins to the M4 tracks.
     - Not a fault: the macro placement puts every pin centre on an M4 track (y = 12 nm + 48 nm *k*).
