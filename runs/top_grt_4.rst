top_grt_4: regions for the scalar units, a slower wire estimate and smaller clock clusters (trial, stopped in global route)
=========================================================================================================================

``make top-grt TOP_WORK=build/top_f`` with the flow of d9104c1 (RTL 145b1d5), run to global route and stopped at its
tenth iteration. It tried every change that run ``top_route_1`` called for at once:

- the scalar FIFOs in regions of their own at the ends of the macro columns, and scalar output buffer 0 in a region in
  the south-east corner (``flow/pcu/floorplan.tcl``);
- the signal wire estimate averaged over M4 and M6 (horizontal) and M5 and M7 (vertical) instead of M6 and M7
  (``flow/pcu/layer_rc.tcl``);
- leaf clusters of at most 12 sinks and 25 um (``flow/pcu/pre_clock.tcl``);
- the chains through the tile first, the FIFO macros' own M8 stripes and the M9 pitch of 10 um, which the next run
  keeps.

Placement
---------

.. image:: top_grt_4_place.png
   :width: 600

The placed top (``3_place.odb``), drawn by ``flow/pcu/picture.py``.

The density of the cells in the west band, by 10 x 20 um bins after detailed placement, fell from 40 to 56% beside
the inner macro column to 25 to 38%, and the band's ends took the scalar FIFOs (10 to 31%). The worst placed path was
+45.5 ps with ideal clocks (``3_6_paths.log``)::

   [INFO RSZ-0034] Found 2205 slew violations.
   [INFO RSZ-0038] Inserted 4903 buffers in 2242 nets.        (top_grt_3: 3936 in 1956 nets)

Clock tree
----------

With the smaller clusters the leaf balance needed seven rounds and 3,551 buffers (1,752 in ``top_grt_3``)::

   [INFO FLW-0922] clk balance: 3551 buffers in front of leaf nets
   [INFO FLW-0920] balance: 35 buffers at the axi_clk root, axi_clk flops 12.2 ps before the clk flops

A count of the clock tree database by cell name: 3,541 balance buffers, 1,276 tree buffers, 7,822 hold cells
(HB4xp67), 4,283 repair buffers, against 1,745, 1,186, 6,819 and 3,319 in ``top_grt_3``.

Global route
------------

Overflowed gcells, from the router's own reports:

.. list-table::
   :header-rows: 1

   * - Iteration
     - top_grt_3
     - This run
   * - 5
     - 4,738
     - 6,795
   * - 10
     - 809
     - 1,685

At iteration 10 the overflow lay in the spine (736 gcells, y = 110 to 150 um), in the south-east corner (603, x over
370 um and y under 70 um) and 64 in the west band. At iteration 5 the repeater nets were named 33,287 times, the
scalar output buffers' nets 6,642 times and ``issue_vector0/1`` 5,939 times. Scalar output buffer 0 takes every lane's
result words, so its region in the corner drew them down the 15 um east band, and the extra repeaters of the slower
estimate stood in the spine. The run was stopped.

What the next run keeps
-----------------------

The scalar FIFOs' regions, the chain order, the port buffers of the scan outputs and the power grid. Scalar output
buffer 0 goes back to the east band, the estimate back to M6 and M7, and the tree builder back to its default clusters
(run ``top_route_2``).
