top_place_2: placement with setup repair and buffered tile nets
===============================================================

The flow of a629c31 on the same tile view as top_place_1 (``trial_s3``, the placed tile at *S* = 3). Repair now reads
the full constraints with a 320 ps transition limit, which buffered 2,242 nets where top_place_1 buffered 928, and
``repair_timing -setup`` runs after it, before detailed placement. Timing is at the slow corner with placement
parasitics and ideal clocks.

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -509.081 |    -7378.8 |  -156374.2 |    419 |
    final |       3 |     133 |       19 |      5 |     4 |    +0.0% |    9.743 |    -4720.0 |        0.0 |      0 |
    wns max -21.49
    tns max -48.30
    worst slack min -16.01

Repair sized 133 gates, mostly to SLVT, and the issue decision path that failed by 504 ps now fails by 21.5 ps, after
legalization moved some of the new buffers (up to 116 um, out of the tile area into a channel). Four endpoints fail.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_counter_chain/last[0]``
     - -21.5
     - From ``u_sout1/fill_counter/nonzero`` (east band) through four BUFx12f (295 to 466 ps) to ``u_issue`` (west
       band), then ``u_config`` and the counter chain (south band)
   * - ``pt_in_credit``
     - -19.6
     - The stage 1 credit register sits in the north band, but its QN inverter belonged to the south band's
       catch-all, and the port buffer came out as HB3xp67 (165 ps), because the flow sets its dont-use list only
       after our port buffer hook
   * - ``u_counter_chain/remaining[68]``, ``[70]``
     - -5.0, -2.2
     - Same issue decision path

The two flow faults behind ``pt_in_credit`` are fixed in the next commit: the hook sets the dont-use list before
buffering, and cells of the pass-through that only stage 1 registers drive stay in the north band. The issue decision
path is the RTL's. It spans the east, west and south bands in one cycle, with about 250 ps of wire between the east
and west bands. Registering the output buffers' free-slot flag in the east band, or counting reserved slots at the
issue unit, would take the wire out of the cycle.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Arrival (ps)
   * - FIFO read, macro to issue register
     - 831.9
     - 286.5
   * - FIFO read, issue register to the tile pins
     - 639.2
     - 422.4 (tile budget 700)
   * - Configuration bus to the tile pins
     - 750.6
     - 350.4 (tile budget 700)
   * - Pass-through stage 1 to stage 2
     - 514.7
     - 608.1
   * - AXI4-Lite within ``axi_clk``
     - 823.9
     - 313.1
   * - ``clk`` to ``axi_clk`` and back
     - 379.0 and 335.3
     -
   * - Issue decision into the counter chain
     - -21.5
     - 1,145.9

The placed top has 35,665 standard cells (5,908 um\ :sup:`2`) without taps and endcaps, above the 34,000 cells of
the top's limits. Repair added 6,918 buffers, most of them on the nets between tiles.

The placed top, with the tiles, the FIFO macro columns and the M8 and M9 grid:

.. image:: top_place_2.png

Not valid here: the cross-lane and result word classes. The tile view has a ``max_clock_tree_path`` of 697 ps and a
``min_clock_tree_path`` of 0, and the top's timer takes the tile's outputs 548 ps before the clock edge
(``u_tile4/xlane_out[64]`` at -548.3 ps). These classes need a view written after the tile's clock tree. Not checked:
clock tree, hold and scan.
