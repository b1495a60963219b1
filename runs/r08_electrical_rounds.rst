r07 and r08: movable legalization and a second electrical round
===============================================================

r07 let the routed repair's legalization move placed cells, with 0.05 ns of hold
margin in place of 0.08. The repair then added 279 hold buffers instead of 492, and
the flow's electrical report kept one miss, a flop output at 0.33 pF whose net the
reroute had lengthened. r08 adds a second round that repairs slew and capacitance
on the rerouted wires and reroutes what it changed::

    eco timing: 526 cells new or changed, 936 nets rerouted
    eco electrical: 21 cells new or changed, 40 nets rerouted
    repaired     slow       clk    setup WNS   0.400 TNS     0.000 (0)  hold WNS   0.220 TNS     0.000 (0)
    repaired     fast       clk    setup WNS   3.640 TNS     0.000 (0)  hold WNS   0.080 TNS     0.000 (0)
    router violations 0, antenna violations 0

The flow's report was then clean. Moving the slack summary into one shared procedure
and rebuilding from a fresh checkout gave a routed DEF with the same SHA-256, so the
flow repeats exactly at 8 threads.

Sign-off on r08, with ``--only lock,gatesim,slack,electrical,clocks,structure,crossings``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew40164/A 4.652 ns (at most 2.507)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    figures: period_ns=8 setup_slack_ns=0.07447 hold_slack_ns=0.070171

The gate-level runs pass from every start state with the new power-up reset. The two
slew misses are one link of the ``scan_en`` repair chain, a ``sg13g2_buf_1`` whose
net the router took 4 mm round the west end of the middle macro row (0.6 pF), since
its two ends lay on either side of the row.

.. image:: img/r08_routed.png
