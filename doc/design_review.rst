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
       changes nothing.
     - ``+test=resets`` (each reset after an odd and an even number of writes, and in each core cycle of a write),
       four-state reset simulation
     - Passes, with the four-state reset check (``runs/check_reset_x.rst``)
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
     - Floorplan, placement and grid built (``runs/top_place_4.rst``). The early sign-off run passed on the synthesized top netlist, not yet on a placed one
   * - DR-9
     - The FU's second cycle held add (350 ps), normalize (330 ps), round (265 ps), special cases, select and write,
       about 1,150 ps against about 988 ps of logic at SS.
     - Medium
     - The product stays in carry-save form, and the 3:2 merge, carry-propagate add and leading-zero anticipation move
       to the first cycle (about 850 ps). The second cycle keeps the rest (about 800 ps). If it still misses, every
       operation gets a third cycle.
     - Tile trial synthesis and placement at SS with the worst path of each FU cycle, ``runs/tile_trial_synthesis.rst``
     - Met: on the routed tile with extracted parasitics the first cycle has 8.0 ps and the second 5.8 ps of slack at
       SS (``runs/tile_route_2.rst``), and sign-off meets setup at +5.8 ps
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
       ``make flat-ir`` with the top's grid over one tile reads 0.55% and 0.52%, up to 0.59% over ``u_tile2``, against
       the 2% that both levels share (``runs/tile_route_2.rst``)
   * - DR-11
     - Configuration registers clocked only by their write strobe can't be cleared by a synchronous reset. A random
       power-up enable (``sout1``, say) then makes issue wait forever.
     - High
     - Every configuration register is cleared on ``rst_n``, with the configuration clock gates held open during reset.
     - ``+test=resets`` from a random start state, four-state reset simulation
     - Passes from a random start, with the four-state reset check (``runs/check_reset_x.rst``)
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
     - Done: the grid script finds the same 135 landings in all eight tiles
