Four-state reset check
======================

``make check-reset`` runs ``scripts/check_reset_x.sh``, which builds ``tb/pcu_reset_tb.sv`` with the RTL of
``designs/pcu.json`` and the two simulation models in Icarus Verilog 13.0 and runs it. Every register starts at X. The
testbench drives ``clk`` at 1.176 ns and ``s_axi_aclk`` at 2.352 ns with aligned rising edges, holds every input at zero,
and asserts ``rst_n`` and ``s_axi_aresetn`` together for their minimum lengths (4 edges of ``clk``, which are 2 of
``s_axi_aclk``). From cycle R+0, the cycle after the first edge that samples both resets high, it samples every output of
``pcu`` at each falling edge of ``clk`` for 72 cycles, which covers the input credit bursts (R+4 to R+67). One unknown
bit fails the run. The wrapper also fails when a tool is missing, the build fails, the run takes over 300 s or it prints no
PASS line.

Result
------

On the RTL of commit bdf46e9 the check passes in about 9 s::

   RESET CHECK PASS: no output unknown in cycles R+0 to R+71

Damaged inputs
--------------

Each damaged input was a copy of ``designs/``, ``rtl/``, ``tb/`` and ``scripts/`` in a scratch folder with one reset
edited out, checked with its own copy of the wrapper.

.. list-table::
   :header-rows: 1

   * - Input
     - Check's lines
     - Exit
   * - ``pcu_passthrough.sv`` with ``south_valid <= 1'b0`` removed from the reset branch
     - ``unknown: pt_out_valid in cycle R+0`` and ``RESET CHECK FAIL: 1 unknown output samples, the first in cycle R+0``
     - 1
   * - ``pcu_output.sv`` with ``vout_valid <= 1'b0`` removed from the reset branch
     - ``unknown: vout_valid in cycle R+0`` and ``RESET CHECK FAIL: 1 unknown output samples, the first in cycle R+0``
     - 1
   * - ``pcu_axi_slave.sv`` with ``rvalid <= 1'b0`` removed
     - ``unknown: s_axi_rvalid in cycle R+0`` (with ``s_axi_arready``, ``s_axi_rresp`` and ``s_axi_rdata``) and
       ``RESET CHECK FAIL: 288 unknown output samples, the first in cycle R+0``
     - 1
   * - ``pcu_credit_return.sv`` with ``startup <= 2'd3`` removed
     - ``unknown: vin0_credit in cycle R+1`` (and the other five input credits) and
       ``RESET CHECK FAIL: 426 unknown output samples, the first in cycle R+1``
     - 1
   * - ``pcu_output.sv`` with ``vout_valid`` loading ``send`` on every edge, its reset branch gone
     - ``RESET CHECK PASS: no output unknown in cycles R+0 to R+71``
     - 0
   * - PATH without ``iverilog``
     - ``RESET CHECK FAIL: iverilog is not on PATH``
     - 1
   * - A syntax error appended to an RTL file
     - ``RESET CHECK FAIL: iverilog build failed, see build/reset_x/build.log``
     - 1
   * - Wrapper with a 0.2 s limit
     - ``RESET CHECK FAIL: simulation timed out after 0.2 s``
     - 1

The valid registers of the output and the pass-through hold their value while the reset branch does not assign them, so
they stay X through the reset and show up in cycle R+0 only. That is why the sampling starts at R+0.

Not checked
-----------

A register whose reset is lost but which loads known values during reset is not found. The fifth damaged input shows
this: ``send`` is already zero while ``rst_n`` is low, so ``vout_valid`` is cleared by its own data path. Such losses are
left to the mutant check of sign-off. The check holds every input idle, so it says nothing about outputs during traffic,
and it does not test each reset alone or the reset lengths from a random start. It runs on the RTL only, not on a netlist.
