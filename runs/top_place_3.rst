top_place_3: placement after the issue unit took over the output credits
========================================================================

The flow of f75f210 on the RTL of 0a2dc9f, which counts the vector output credits and the scalar buffer slot
reservations in the issue unit, and on the same tile view as before (``trial_s3``). The two flow faults of top_place_2
are gone: ``pt_in_credit`` meets, now that its inverter stays in the north band and its port buffer is a BUFx cell.

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -167.285 |    -5152.4 |   -13288.2 |    315 |
    final |       2 |      25 |        7 |      2 |     0 |    +0.0% |    3.681 |    -4720.0 |        0.0 |      0 |
    max displacement           94.2 u
    wns max -109.53
    tns max -10889.00
    worst slack min -17.60

Repair met setup in its own estimate (+3.7 ps), but legalization then moved cells up to 94 um and the placed design
reads -109.5 ps, with 293 failing endpoints. The worst path now runs from ``u_config/read_enable[5]`` (south band)
through two repair buffers to ``u_issue`` in the west band (421 ps) and back into the counter chain in the south band,
whose six-level carry of the advance takes the remaining 570 ps. The scalar buffer entries of ``u_sout1`` fail by up
to 40 ps on the same issue signal, and the ``SE`` pins of the scalar FIFO clock gates by up to 36 ps from
``scan_en``.

A second repair on the legalized database, which the stock post-placement step does, met setup again (+0.9 ps) but
its own detailed placement then stopped:

.. code-block:: text

    [ERROR DPL-0036] Detailed placement failed.

That step legalizes without the flow's 150 um displacement limit, and its hold buffers found no row.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst path
   * - top_place_2
     - -21.5
     - -48.3
     - 4
     - Output buffer fill flag (east) to issue (west) to counter chain (south)
   * - top_place_3
     - -109.5
     - -10,889
     - 293
     - Configuration (south) to issue (west) to counter chain (south)

What remains is the round trip between the south band, where the configuration and the counter chain sit, and the
issue unit in the west band. The next run moves ``u_issue`` to the south band's west end beside the counter chain, and
repeats setup repair after legalization with the flow's displacement limit. On the RTL side, registering the counter
chain's advance (the issue signal) before the six-level carry would take the wire out of that cycle.

.. image:: top_place_3.png

Not checked: the trial global route on this placement, the clock tree, hold and scan.
