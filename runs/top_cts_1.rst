top_cts_1: the top's clock trees
================================

``make top-cts`` on ``top_place_5`` (flow of ff7a206). It took three attempts to reach a database, and a fourth run on
corrected tile views.

1. The flow's own legalization after the tree stopped::

      [ERROR DPL-0036] Detailed placement failed.
      Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

   It runs with the placer's default displacement limit, and tree buffers over the tiles, or free buffers inside a
   band, had no row within reach. Every legalization of the top now first hands free cells to the band they lie in and
   then applies the 150 um limit of detailed placement (``flow/pcu/legalize.tcl``).

2. Hold repair ran out of buffers::

      [INFO RSZ-0046] Found 5581 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 8939 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

   The worst were ``clk`` captures of ``axi_clk`` data, -306 ps: the 100 ``axi_clk`` flops arrived 491 ps before the
   ``clk`` flops (``make clock-tree-top`` on the failed database). The flop arrivals also spread from 521 to 687 ps at
   SS, gated flops late, because the builder balances each clock gate as a sink without its subtree. The flow now
   balances every leaf net to the latest one, and ``axi_clk`` to ``clk`` (``flow/pcu/clock_balance.tcl``,
   ``flow/pcu/clock.tcl``).

3. With both balances, hold repair inserted 16,827 buffers. The path reports showed the tile's outputs leaving 55 ps
   after its clock pin at FF: its views had been written with ideal clocks inside, so its registers' 112 to 200 ps of
   insertion was missing from every arc, and the top saw tile outputs early and tile inputs captured early. The
   routed tile's views are now written with its tree propagated (c2q of ``out_valid`` at FF 162 ps instead of 49 ps).

4. This run, on the corrected views::

      [INFO FLW-0921] clk balance: round 0, 565 leaf nets 20 ps or more before 720.6 ps
      [INFO FLW-0922] clk balance: 2447 buffers in front of leaf nets
      [INFO FLW-0920] balance: 32 buffers at the axi_clk root, axi_clk flops 24.2 ps before the clk flops
      [INFO RSZ-0046] Found 5009 endpoints with hold violations.
          final |       2 |   15512 |            0 |    +1.9% |  15.001 |   0.000 | u_vin0/write_data[145]$_DFF_P_/D
      [INFO RSZ-0032] Inserted 15512 hold buffers.

   Setup after repair +8.2 ps at SS with placement parasitics, hold +15.0 ps (the flow's margin).

The 15,512 hold buffers are the run's weak point. Most sit on the input ports and the FIFO macros' inputs. The port
budgets count from the mean arrival at the top's registers, so an input's hold check sets the early arrival at the
reference register (5% derate down) against the late arrival at the capturing flop (5% up). At about 430 ps of
insertion at FF that is some 45 ps apart, and with the 10 ps uncertainty and the flop's hold time each input needs
about 70 ps after its port buffer. A shorter tree would shrink this in proportion. It was not tried in this session.

``make clock-tree-top`` on this database, with placement parasitics (not for sign-off), at SS::

   CLOCK: group                            sinks   min ps  mean ps   max ps  skew ps
   CLOCK: clk registers                     6666    361.7    665.3    730.7    369.1
   CLOCK: FIFO macro clock pins               16    673.1    684.5    699.9     26.8
   CLOCK: tile clock pins                      8    461.1    472.7    484.7     23.6
   CLOCK: tile registers                   25464    543.6    672.9    701.7    158.0
   CLOCK: axi_clk registers                  101    646.4    647.8    649.1      2.7
   CLOCK: mean of the tile registers against the clk registers +7.6 ps (limit 30.0 ps)
   CLOCK: mean of the FIFO macro clock pins against the clk registers +19.2 ps (limit 30.0 ps)
   CLOCK: mean of the axi_clk registers against the clk registers -17.5 ps (limit 30.0 ps)

The clock gates count among the registers, and they are the early end of the ``clk`` group, since their subtrees
follow. The same report at FF gives a mean of 407.0 ps at the ``clk`` registers.

Hold delay cells
----------------

A trial on the same placement (a copy of the flow's clock tree stage with the platform's ``*xp*`` cells other than
``*xp33*`` allowed) needed 6,283 hold cells instead of 15,512, nearly all ``HB4xp67_ASAP7_75t_R``, for the same
result::

   [INFO RSZ-0046] Found 5500 endpoints with hold violations.
       final |       0 |    6283 |            0 |    +1.1% |  15.002 |   0.000 | u_sout1/gen_entry[22].stored[24]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6283 hold buffers.

The flow's clock tree stage now frees the ``HB*xp67`` delay cells before its timing repair. The flow's own run with
that change (same tree, flow of e6cf8d0) needed 4,211 hold cells, with setup +8.2 ps and hold +15.0 ps as
before::

       final |       0 |    4211 |            0 |    +1.2% |  15.002 |   0.000 | u_sout1/gen_entry[22].stored[24]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4211 hold buffers.
