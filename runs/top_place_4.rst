top_place_4: issue unit in the south band
=========================================

The flow of 36bdc27, which differs from top_place_3 in one line: ``u_issue`` joins the south band's region beside
``u_config`` and ``u_counter_chain`` instead of the west band. Same RTL (0a2dc9f) and tile view (``trial_s3``).

.. code-block:: text

    final |       1 |       7 |        5 |      2 |     0 |    +0.0% |   19.189 |    -4720.0 |        0.0 |      0 |
    max displacement          106.9 u
    wns max -53.95
    tns max -2145.99
    worst slack min -17.27

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top_place_3, issue unit in the west band
     - -109.5
     - -10,889
     - 293
   * - top_place_4, issue unit in the south band
     - -54.0
     - -2,146
     - 108

The placed WNS is inside the -59 ps that placement has to reach. The worst path is still
``u_config/read_enable[5]`` through ``u_issue`` into the counter chain's carry (arrival 1,178.6 ps), now without the
crossing to the west band, and 60 of the failing endpoints are in the counter chain. 46 are entries of ``u_sout1``,
which take the issue signal as their write enable, and two are ``scan_en`` into tiles. Repair met setup at +19.2 ps in
its own estimate, and legalization, which moved cells up to 107 um, cost 73 ps of it. A setup repair after
legalization is the next flow step.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Arrival (ps)
   * - FIFO read, macro to issue register
     - 831.8
     - 286.5
   * - FIFO read, issue register to the tile pins
     - 627.5
     - 437.4 (tile budget 700)
   * - Configuration bus to the tile pins
     - 730.4
     - 370.5 (tile budget 700)
   * - Pass-through stage 1 to stage 2
     - 441.9
     - 676.3
   * - AXI4-Lite within ``axi_clk``
     - 908.5
     - 228.5
   * - ``clk`` to ``axi_clk`` and back
     - 494.2 and 283.8
     -
   * - Issue into the counter chain
     - -54.0
     - 1,178.6

.. image:: top_place_4.png

As in top_place_2, the cross-lane and result word classes are not valid on this tile view. Not checked: the trial
global route on this placement, the clock tree, hold and scan.
