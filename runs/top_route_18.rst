top_route_18: the gated clock nets off the double-spacing rule, and kept-wire ECO passes
======================================================================================

Result: the top of the current RTL (commit b2b6c96) is routed clean but not signed off. Its first detailed route is
clean after seven passes in 37 minutes, where ``top_route_17``'s read 41 violations after ten passes in 2 h 2 min,
because the tree builder's double spacing is now taken off the nets of the gated clock subtrees before the route.
Three slew ECO passes with a setup repair then routed clean in 24 to 34 minutes each, with every wire kept but the
clock nets' and the changed nets'. After the third, setup and every slew pass, but hold at FF misses by 5.9 ps on 12
north pass-through inputs, which the third pass's clock split made and its hold repair did not see, and 8 clock pins
of the north pass-through registers are over the 60 ps clock slew limit at TT (64.0 ps).

Both levels were built by ``make`` from an empty build folder on a new machine (the tile at 6 threads, the top at 12).
The tile came out as in ``tile_route_2`` again, and its whole sign-off ends ``SIGNOFF PASS`` with 29 checks passed.
The top's clock tree and global route repeat ``top_route_17`` exactly (6,234 hold buffers, 18 extra iterations, the
repair from -55.8 ps to +7.3 ps, and setup +4.4 ps, hold +14.7 ps and 297 slow pins at global route).

Cause
-----

After the sixth pass of ``top_route_17``'s route, 292 of 369 violations lay in one 10 um bin of the east band at x 400
to 410 um, y 150 to 160 um. The band is 14 um wide and holds ``u_sout1``, whose 24 entries each have a clock gate.
The tree builder starts a tree at every clock gate and gives each tree's root nets a non-default rule with double
spacing. Counted on the clock tree database, the band's box x 398 to 414 um, y 130 to 180 um holds 47 such nets: the
gate outputs ``u_sout1/gen_entry[*].entry_clk`` and the nets ``clknet_0_u_sout1/gen_entry[*].entry_clk`` behind them,
35 to 51 um of half-perimeter each, all running along the band. Its cells take 43% to 58% of the rows, with 10 to 12
signal pins per um\ :sup:`2`, as in the rest of the band, so the cells alone do not explain the cluster. Of the top's
260 nets with the rule, 220 belong to gated subtrees.

Fix
---

``flow/pcu/pre_route.tcl`` runs ahead of the top's detailed route and takes the rule off every net whose clock source,
traced back through buffers and inverters, is a clock gate. The 40 nets of the trees that start at ``clk`` and
``s_axi_aclk`` keep it::

   [INFO FLW-0995] pre route: the non-default rule taken off 220 nets of gated clock subtrees, kept on 40

On the same global route the router then read:

=====  ==================  ==================
pass   ``top_route_17``    ``top_route_18``
=====  ==================  ==================
1      21,319              18,786
2      5,861               4,191
3      4,201               3,282
4      861                 245
5      579                 109
6      369                 27
7      225                 0 (clean)
8      66
9      41
10     41
time   2 h 2 min           37 min 25 s
=====  ==================  ==================

The 27 violations after the fifth pass lay in the east band (24, 20 of them at x 400 to 410 um, y 100 to 110 um) and
in the south band (3), by ``scripts/router_markers.py``.

.. image:: top_route_18.png
   :width: 600

The first routed top's cells (``flow/pcu/picture.py``), with the 27 markers of the fifth pass in red.

ECO passes
----------

The whole-top ECO passes of ``TOP_ECO`` each route the top again from a new global route. They are now off, and the
slew ECO (``flow/pcu/eco_slew.tcl``) does the work alone on the routed top, with a setup repair added
(``TOP_SLEW_ECO_SETUP``, 20 ps of margin). Each pass reads an extraction made in a session of its own, buffers the
slow nets on their routed paths, repairs setup and then hold, legalizes the new cells, and routes the changed nets and
the clock nets again with every other wire kept. Buffer removal and pin swapping stay off in the setup repair, since
they change the pins of nets whose cells keep their place, and every net whose pins changed is routed again.

========================  ========================  ========================  ========================
figure                    pass 1 (275 ps)           pass 2 (300 ps)           pass 3 (300 ps)
========================  ========================  ========================  ========================
setup before (slow)       -23.2 ps                  -8.6 ps                   +21.6 ps
hold before (fast)        -3.1 ps                   +1.8 ps                   +4.5 ps
pins over the target      1,066 (411 over 320 ps)   5 (2 over 320 ps)         0
slew buffers              468 on 387 nets           4 on 4 nets               none
setup repair              3 cells resized           1 cell resized            none needed
hold buffers              253                       90                        13
clock nets split          none                      none                      1 (21 of 43 registers)
signal nets routed again  1,364                     192                       29
router passes             17,411 535 228 13 9 9 0   2,488 65 24 0             2,319 46 15 2 2 0
router time               27 min 47 s               33 min 38 s               24 min 11 s
========================  ========================  ========================  ========================

The figures before each pass are the flow's slow and fast corners on the extraction of its input. Every pass also
routed the 1,674 to 1,676 clock nets again.

The whole sign-off of the top after the first pass (through ``make top-final``) failed three checks. Setup at SS
missed by 8.6 ps on one endpoint (``u_config/sout_enable[1]`` to the enable of ``u_sout1/output_gate``), two pins
were 1.4 and 1.7 ps over the 320 ps slew limit at SS (``route_repeater17134/A`` and ``u_tile2/in_index[61]``), and
three clock pins were over the clock slew limit (below). Routing, LVS, IR drop and the other checks passed::

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        35 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 62.409 ps (at most 60), u_passthrough/north_data[262]$_DFF_P_/CLK; 3 of 6658 pins over The second pass's session read the same -8.6 ps on the extraction before it repaired. Its session ended with a Tcl
error after it had written its database, because ``flow/pcu/eco_slew.tcl`` was edited while it ran (the interpreter
read the rest of the changed file). The database was complete, and the third pass started from it as ``make`` would.

The clock slew check of that sign-off also failed: three ``u_passthrough/north_data`` registers saw 62.4 ps at TT
against 60 ps. They hang on ``clknet_leaf_5_u_passthrough/north_clk``, where one BUFx24 drives 43 registers along
126 um of the north band. The third pass splits such a net in two (``TOP_SLEW_ECO_CLOCK_SPLIT``, 100 um): a copy of
the buffer, on the same input net, drives the half of the registers farther from it, and both nets are routed again.
The split first ran ahead of the hold repair, which then stopped with EST-0104 (inconsistent parasitics state), so
it now comes after it. The hold repair therefore does not see the split, which took the worst hold slack on the
placement estimate from +5.0 ps to +0.1 ps.

The whole sign-off after the third pass (``signoff run signoff/pcu.toml -j 12``) fails two checks. Hold at FF misses
on 12 north pass-through inputs, and the clock slew at TT is now over the limit at 8 pins, the worst 64.0 ps, still
at the north pass-through registers. Electrical (every slew and load), setup, routing, LVS and IR drop pass::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.005901 ns (at least 0), pt_in_data[497] to u_passthrough/north_data[497]$_DFF_P_/D;
           12 of 19529 endpoints miss, by 0.05106 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.975 ps (at most 60), u_passthrough/north_data[508]$_DFF_P_/CLK; 8 of 6658 pins over

So the split did not mend the clock slew. Which leaf net drives ``north_data[508]`` after the split, and why its slew
rose, was not looked into before the session ended.

``make top-cells`` on the final database: 14.85% of the top's own cells are SLVT (6,663 of 44,858) and 15.58% of the
whole unit, against 35%.

What was not done
-----------------

- The first pass's setup repair read -19.8 ps before it and +30.9 ps after three resized cells, while the routed
  result missed by 8.6 ps, so the figure in its session did not hold for the changed nets. Why was not looked into.
- The repair after global route's own session again printed worse figures after its new global route (-99.8 ps and
  -81.0 ps) than the report of the saved database. Not looked into.
- The clock tree step's 6,234 hold buffers and the global route's 18 extra iterations are unchanged.
- The hold misses after the third pass were not repaired. The next step is a fourth pass (target 300 ps, no split)
  whose hold repair sees the split nets, or a split that goes through the resizer so that the hold repair can follow
  it. The own checks were not run on the final database.
- ``duplicates`` finds the placement estimate of the new cells' nets twice in ``flow/pcu/eco_slew.tcl`` (before the
  setup repair and before the hold repair). It was left, since the file fed this run's passes.
