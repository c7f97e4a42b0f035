top_place_5: the top placed with scan, on the routed tile's views
=================================================================

The flow of ff7a206 on the RTL of 145b1d5, with the views of the signed-off tile (``tile_route_2``). It is the first
placement with the top's scan flops in and the chains stitched (16 chains, 409 or 410 ``clk`` flops each, the 100
``axi_clk`` flops at the head of chain 11 behind a lockup latch).

Three causes came out of the first placed run with scan and were mended one by one.

.. list-table::
   :header-rows: 1

   * - Placed run
     - WNS (ps)
     - Worst path
     - Fix for the next run
   * - Scan in, functional budget on ``scan_en``
     - -390.1
     - ``scan_en`` through 17 buffers to 6,656 SE pins, after 530 ps of input delay
     - In the flow, ``scan_en`` gets the 5,000 ps that it has in shift (sign-off still holds it low in ``func``)
   * -
     - -145.4
     - issue decision through the counter chain's six-level wrap cascade
     - Counter chain: the carry into each level comes from registers, so the issue meets it in one AND gate
   * -
     - -60.7
     - ``u_config/sout_lane`` from the south band to the scalar buffers in the east band
     - Lane and word selects placed in the east band
   * - After the above
     - -100.1
     - ``u_sout1/holding`` (east) through busy and start into every counter
     - Holding flags placed in the south band beside busy
   * - After the above
     - -28.4
     - issue into counter level 0 (23 endpoints)
     -
   * - This run, the routed tile's views
     - 0.0 (worst +61.3)
     - none failing; placed hold -11.3 ps with ideal clocks
     -

.. code-block:: text

    === Result words to the output unit
    slack 150.2 ps, arrival 460.8 ps
    === Cross-lane, top-level wire
    slack 627.7 ps, arrival 368.5 ps
    === Summary
    wns max 0.00
    worst slack min -11.30

``make check-top-floorplan`` on this database: die 413.856 x 228.96 um (1.81:1), channels 11.928 to 11.976 um, 16 of 16
blocks fixed, 17.4% of the free core area used. The first measurement, with channels drawn at 12.0 um, found
12.024 um, over the specification's 12 um, since the tile origins are rounded onto the placement grid.

.. image:: top_place_5.png
   :width: 600
