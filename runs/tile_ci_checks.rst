Tile CI checks after global placement
=====================================

``make tile-ci`` runs the tile's flow through global placement and then two checks on the placed database. The first,
``flow/common/ci_checks.tcl``, reads it once with each SDC (the flow's, ``func`` and ``shift``) and fails on a query
that matches nothing, on an unconstrained endpoint or a port without a delay, on a macro that is unfixed, outside the core
or in another's halo, and on a supply pin that is not on its net. The second, ``scripts/check_floorplan.tcl``, holds
the database and the flow's settings to the floorplan and scan targets: utilization, keep-out, pin sides and layers,
routing layers, and two complete chains.

We ran it on the S = 3 trial (commit 781c0fd RTL) and then fed each check one damaged input, each made in a scratch
folder from that run's databases or from a copy of the constraints.

First run and fixes
-------------------

The first run failed on two things that were the flow's, not the design's::

   CI FAIL: place6678/VDD is not on a POWER net
   CI FAIL: 9907 more supply pins are not connected
   CI FAIL: constraints/pcu_tile_shift.sdc: Warning: There are 5290 unconstrained endpoints. {out_word0[0]} ...

ORFS connects new cells to the supplies only in its final report, so the port and repair buffers of global placement
had no supply. The placement hook now runs ``global_connect`` after stitching the chains. In ``shift``, ``scan_en`` holds
every clock gate's SE high, and OpenSTA then passes no clock edge through the gate and leaves the registers behind it
unclocked, although sign-off times them. The check therefore holds the gates' SE pins low after reading an SDC, so that
those registers are judged too. With both fixes every check passes on the trial::

   CI: 3_3_place_gp.odb with flow/pcu_tile/flow.sdc passes
   CI: 3_3_place_gp.odb with constraints/pcu_tile_func.sdc passes
   CI: 3_3_place_gp.odb with constraints/pcu_tile_shift.sdc passes
   CHECK: outline 75.24 x 75.24 um, utilization 62.7%
   CHECK: 2 scan chains of 1488 and 1489 flops, 2977 scan flops
   CHECK: 3_3_place_gp.odb meets the floorplan and scan targets

Damaged inputs
--------------

.. list-table::
   :header-rows: 1

   * - Input
     - Check's lines
     - Exit
   * - ``func`` SDC with ``set_load 10 [get_ports out_wrd*]`` added
     - ``CI FAIL: ...func_typo.sdc: get_ports out_wrd* matches nothing``
     - 1
   * - ``func`` SDC with both ``xlane_out`` output delays removed
     - ``There are 96 output ports missing set_output_delay`` and ``There are 96 unconstrained endpoints``
     - 1
   * - Placed database with a ``fakeregfile_64x64`` left unfixed at (70, 10) um
     - ``macro stray_macro is not fixed``, ``macro stray_macro lies outside the core``, and its two supply pins
     - 1
   * - Placed database with one cell's VDD pin taken off its net
     - ``CI FAIL: _23250_/VDD is not on a POWER net``
     - 1
   * - Placed database with ``out_word0[3]`` moved to the south edge on M5 and one flop's SI cut
     - ``port out_word0[3] is on the south edge on M5, not east on M4``, ``chain 0 branches or stops after 13 flops``,
       ``1475 scan flops are in no chain``
     - 1
   * - The trial's own database with ``MAX_ROUTING_LAYER=M6``
     - ``CHECK FAIL: MAX_ROUTING_LAYER is M6, not M5``
     - 1

Run time
--------

Through global placement the S = 3 tile takes about 6 minutes on 6 threads (synthesis 1.5, floorplan 1.5, global
placement 2.5), and the checks about 1.5 minutes more.

Not checked
-----------

The tile has no macro, so the macro rules were only exercised on the damaged copy. The checks do not time anything.
``signoff run --early`` is run by CI separately.
