top_synth_1: first synthesis of the top
=======================================

``make top-synth`` on the top's RTL as of ae812f1, with the tile as a black box from its Liberty view and the two FIFO
columns as eight ``fakeregfile_64x64`` macros. The flow maps at the slow corner with LVT, RVT and SLVT, no adder map and
``-noabc`` in the coarse synthesis, and keeps the unit hierarchy for the floorplan's regions.

The top's own logic comes out at 26,090 standard cells, 53% above the 17,000 of the plan and 39% above the 18,700 that
the known additions (scalar output buffers and in-flight count) gave. Yosys's report for the top:

.. code-block:: text

       26106 5.38E+04 cells
    Chip area for top module '\pcu': 53816.685580

Without the tiles' and the macros' area, the top's standard cells take 3,609 um\ :sup:`2`. Flops are a quarter of the cells, and each one comes with an inverter, because
every flop maps to ``DFFHQNx1``, which has only QN.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
   * - Counter chain (``u_counter_chain``)
     - 4,745
     - 556
   * - Scalar output buffers (``u_sout0``, ``u_sout1``)
     - 3,760 + 3,759
     - 497 + 499
   * - Pass-through (``u_passthrough``)
     - 2,687
     - 410
   * - Issue register (``u_issue_register``)
     - 2,506
     - 364
   * - Scalar FIFOs (``gen_sin``, four)
     - 4 x 821
     - 4 x 130
   * - Configuration (``u_config``)
     - 1,748
     - 240
   * - Output unit (``u_output``)
     - 805
     - 117
   * - Vector FIFO logic (``u_vin0``, ``u_vin1``)
     - 2 x 574
     - 2 x 94
   * - AXI4-Lite slave (``u_axi_slave``)
     - 478
     - 61
   * - Issue unit (``u_issue``)
     - 41
     - 4

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Top cells
     - 17,000 + about 1,700 flops
     - 26,090
   * - Flops
     -
     - 6,655
   * - Clock gates
     -
     - 110
   * - Vt mix (LVT, RVT, SLVT)
     -
     - 30.8%, 41.7%, 27.5%

The count stays under the 34,000 cells of the top's limits, but repair and the port buffers (2,125 of them) will add
to it. The counter chain is the largest unit: six levels of three 32-bit registers with their adders and compares.

Not checked here: timing, which needs placement, and scan, which the top does not insert yet.
