top_place_1: first placement of the top on the tile's abstract
==============================================================

``make top-place`` with the tile's abstract from its placed trial at *S* = 3 (``build/pcu_tile/abstract/trial_s3``,
75.243 um square), which the tile flow wrote before the tile was routed. The outline came out at 399.6 x 222.48 um and
every tile got the same 135 via stack landings. Timing is at the slow corner with placement parasitics and ideal
clocks, and the tile counts by its Liberty view, so the figures are estimates.

Getting global placement to finish
----------------------------------

The unit regions run to the die edges, which the stock flow did not expect. Four runs on the way failed, each on a
different cause.

.. code-block:: text

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1774/A' is dont_touch. Cannot insert a buffer.
    [INFO DPL-0034] Detailed placement failed on the following 355 instances:

The flow buffers the ports just before global placement, and those 2,125 buffers belonged to no region, so none could
reach its pin inside a band. The port buffers are now added by our own hook, join the band of their pin's edge and are
put down at the pin. They are held firm through global placement, since the flow's buffer removal would take them out
and dont_touch stopped timing-driven placement from buffering behind them. Routability-driven inflation made the
narrow bands diverge, and the buffers that timing-driven placement adds belong to no region and piled up in the
channels, so both are off and the repair after global placement buffers the nets. Repair buffers that land over a tile
must move up to 111 um to a row, so detailed placement gets a displacement limit of 150 um.

Result
------

.. code-block:: text

    === Overall
    slack -503.5 ps, arrival 1628.7 ps
    Startpoint: u_sout1/fill_counter/nonzero$_SDFFE_PN0P_
    Endpoint: u_counter_chain/last[5]$_SDFFE_PN0P_
    wns max -503.49
    tns max -157832.41
    worst slack min -16.27

Of 419 failing endpoints, 390 are in the counter chain. The path starts at the fill flag of a scalar output buffer in
the east band, crosses the die on five BUFx12f to the issue unit in the west band (385 ps to 747 ps), goes through
``u_config`` to the counter chain in the south band and reaches the last-iteration flags at 1,629 ps. The issue
decision, which needs the output buffers' free slots, feeds the counter chain's advance in the same cycle, across
three bands. The stock place stage repairs slew and load but not setup, and much of the path sat in undersized gates:
an INVx1 driving nine loads at a 198 ps slew, and an AND4x1 at 277 ps.

Two more faults came from the tile's view. Its pins carry no slew or load limit, so repair left the nets between the
tiles unbuffered. ``in_valid`` reached ``u_tile4`` with a 1,223 ps slew, and each ``xlane_out`` bit drove 108.8 fF to
its four readers, past the 92 fF end of the tile's delay table, where the view gives a clock-to-output of -340 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Arrival (ps)
   * - FIFO read, macro to issue register
     - 832.3
     - 286.2
   * - FIFO read, issue register to the tiles
     - 527.2
     - 534.5
   * - Configuration bus to the tiles
     - 685.1
     - 411.5
   * - Cross-lane, top-level wire
     - not valid (view extrapolated)
     -
   * - Result words to the output unit
     - 810.0
     - 304.3
   * - Pass-through stage 1 to stage 2
     - 518.0
     - 604.4
   * - AXI4-Lite, clk to axi_clk and back
     - 383.0 and 86.8
     -
   * - Issue decision into the counter chain
     - -503.5
     - 1,628.7

Fix
---

The flow's repair now reads the constraints with a 320 ps transition limit on the whole design, so that the nets
between tiles are buffered, and the top's setup timing is repaired before detailed placement. top_place_2 has the
result.

The placed top, with the tiles, the FIFO macro columns and the M8 and M9 grid:

.. image:: top_place_1.png

Not checked: the clock tree, hold and scan, which the top does not build yet, and the FIFO read arrival against the
tile's 700 ps input budget, which needs the routed tile's view.
