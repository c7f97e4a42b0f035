Tile cell classes on the routed trial
=====================================

``make tile-cells`` runs ``scripts/report_cells.tcl`` in OpenROAD on the tile's final database
(``TILE_CELLS_DATABASE``, by default ``6_final.odb`` of the variant). It sorts every cell into one class, gives the
hold-buffer share of cell area, the SLVT share and the utilization, and exits non-zero with a ``CELLS FAIL`` line when
hold buffers reach 8% of cell area or SLVT exceeds 35% of cells. A database it cannot read, a missing clock port, a
database without a clock tree and a cell without a threshold suffix fail as well. The limits can be lowered for a trial
with ``CELLS_HOLD_LIMIT`` and ``CELLS_SLVT_LIMIT``.

How cells are classed
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Taps
     - Masters of LEF class ``CORE WELLTAP`` or ``ENDCAP``
   * - Fill and decap
     - Masters of class ``CORE SPACER`` (``FILLER*``, ``DECAP*``) or ``CORE ANTENNACELL``
   * - Hold buffers
     - Instances named ``hold`` and a number, which is how ``repair_timing -hold`` names the buffers it inserts
   * - Clock buffers and gates
     - Every cell other than a flop reached from the ``clk`` port through the tree, and every ``ICG*``
   * - Flops
     - ``SDF*``, ``DFF*``, ``DHL*``, ``DLL*`` and ``ASYNC_DFF*`` masters
   * - Logic
     - The rest, with setup repair, port and tie cells

Cell area is every cell but fill and decap, as in the flow's design area, so it keeps the taps. The SLVT share counts
masters ending in ``_SL`` among the logic, flop, clock and hold cells, which leaves out the taps, fill and decap.

Routed trial
------------

On the route trial's final database (``route1``, chains in location order) the check passes::

   CELLS: class                       cells   area (um2)     SLVT
   CELLS: logic                       24228       2457.7     4736
   CELLS: flops                        3163       1152.9        0
   CELLS: clock buffers and gates       400        118.3       47
   CELLS: hold buffers                 3313        241.5        0
   CELLS: taps                          997         29.1        0
   CELLS: fill and decap              27688       1880.3     4904
   CELLS: cell area 3999.5 um2 in 32101 cells (all but fill and decap)
   CELLS: core area 5879.8 um2, utilization 68.0%
   CELLS: hold buffers 3313 cells, 241.5 um2, 6.04% of cell area (limit under 8.0%)
   CELLS: SLVT 4783 of 31104 logic, flop, clock and hold cells, 15.38% (limit 35.0%)
   CELLS: within the hold-buffer and SLVT limits

The 3,313 ``hold`` cells are all ``BUFx2_ASAP7_75t_R`` and match the repair logs of that variant, 3,155 after the
clock tree and 158 at global route::

   [INFO RSZ-0032] Inserted 3155 hold buffers.
   [INFO RSZ-0032] Inserted 158 hold buffers.

The other classes agree with the cell type report of the flow's final stage. Its clock buffers, clock inverters and
clock gates add up to 400 cells and 118.3 um\ :sup:`2`, its sequential cells are the 3,163 flops, and its design area
is 3,999 um\ :sup:`2` at 68% utilization. We also ran the check on the global route database of the variant with the
chains ordered by clock gate (``gate_order``), whose logs report 2,273 and 75 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location, routed
     - Chains by clock gate, global route
   * - Hold buffers
     - 3,313
     - 2,348
   * - Hold buffer area (share of cell area)
     - 241.5 um\ :sup:`2` (6.04%)
     - 171.2 um\ :sup:`2` (4.36%)
   * - SLVT cells (share)
     - 4,783 of 31,104 (15.38%)
     - 4,811 of 30,133 (15.97%)
   * - Cell area and utilization
     - 3,999.5 um\ :sup:`2`, 68.0%
     - 3,928.4 um\ :sup:`2`, 66.8%

Failing cases
-------------

Each case below was run in a scratch directory outside the repository and exited non-zero with the line shown. The
extra hold buffers are 1,200 unplaced ``BUFx2_ASAP7_75t_R`` instances named ``hold900000`` onwards, added to a copy of
the routed database.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Line
   * - Routed database with 1,200 extra hold buffers
     - 2
     - ``CELLS FAIL: hold buffers are 8.05% of cell area, not under 8.0%``
   * - Routed database, ``CELLS_HOLD_LIMIT=6``, ``CELLS_SLVT_LIMIT=15``
     - 2
     - ``CELLS FAIL: hold buffers are 6.04% of cell area, not under 6%`` and
       ``CELLS FAIL: SLVT is 15.38% of cells, over 15%``
   * - Database that does not exist
     - 2
     - ``CELLS FAIL: cannot read build/cellshare/none.odb``
   * - Placed database, before the clock tree
     - 2
     - ``CELLS FAIL: no buffer on the clock tree of clk, so hold repair has not run on this database``
   * - ``CELLS_HOLD_LIMIT=eight``
     - 2
     - ``CELLS FAIL: limit 'eight' is not a number``
   * - ``CELLS_CLOCK_PORT=clock``
     - 2
     - ``CELLS FAIL: no net on clock port clock``

The exit code 2 is make's, and OpenROAD itself returned 1. A Tcl error in a script run with ``-exit`` also returns 1.

Not checked
-----------

The base variant was not read, because its flow was running. Hold buffers are found by name only, so a buffer that
hold repair inserts under another name, or one that a later step renames, would be counted as logic. The figures rest
on the route trial, which predates the chain order by clock gate and the slew margin, so the base variant's routed
database must be checked again when it is finished.
