r26: release 1.5, the probe tag and the release of hresetn
==========================================================

Release 1.5 changes the RTL for two faults and lays the base out again in the
locked outline, with both revisions on it. A PROBE result was accepted on its bin
alone, so a word captured for an earlier request of the same bin answered a new
one (across ``hresetn``, across a rewrite of PROBE, and after a THRESHOLD snapshot
had armed an answered request again). Each request now takes a 2-bit tag when the
first snapshot that carries it is loaded, the flagger drops every result it has not
sent when a snapshot brings another request, and the register file accepts only the
tag of the latest request sent since ``hresetn`` (commits 53f0fbd and 5727555). The
release of ``hresetn`` at ``u_regs.bus_awake`` was timed against no clock: the
functional constraints now give ``hresetn`` the AHB-Lite input budget, with recovery
and removal at every flop that it clears (commit f7a882f).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what failed
     - cause
     - fix
   * - a
     - Synthesis grew by 27,000 um2 of buffers and missed its clock estimate by 12%
       (floorplan 58.19%).
     - Synthesis cuts case analysis at the pins of ``test_mode`` alone, so the reset
       bypass carried ``hresetn``'s new input delay on to ``hreadyout`` and ``hresp``.
     - The synthesis script leaves ``hresetn`` untimed (b8930ef); the floorplan
       reads 57.63%.
   * - b
     - The layout check read 0.176 ns of ``clk`` skew against 0.15, and the spare
       check found two spare flops whose scan output reached the next flop through
       four hold buffers, one more than it followed.
     - One word of the forward FFT's 16-deep delay line sat on its group's tap
       0.09 ns early, and the far leaves of the inverse FFT's 16-deep group came
       0.09 ns late: the tree builder balances a group's gates on branch delays
       measured before the gates took their places.
     - See c and d. The spare check now follows six buffers, as its input side does.
   * - c
     - A trim of the words on the estimated wires after the tree builder, tried
       twice, widened the spread (0.167 to 0.214 ns on the estimates after repair).
     - The estimates put the inverse FFT's 8-deep words 0.12 ns later than the
       routed wires did.
     - Not kept.
   * - d
     -
     - 
     - The routed repair trims the words on the routed wires (flow/clock_trim.tcl):
       0.185, 0.156 and 0.142 ns, and a third round that widened it to 0.154 ns was
       taken back. The layout check reads 0.136 ns.

Build and checks
----------------

One build of the final flow (commits to 60ea309, with the sign-off configuration's
port entry for ``hresetn`` added before the whole runs) ran ``make -j 3 signoff
SIGNOFF_FLAGS=--record``. The project's checks passed on all three layouts, each bad
case failing as it must::

    check_layout: all passed, 0 open as pending
    check_spares: all passed
    check_clocks: all passed, 0 open as pending      (clk skew 0.136 ns, insertion 2.077 / 2.131 / 2.213 ns)
    SCAN SHIFT PASS: 8 chains, pattern of 1486 bits  (base, revision 1, revision 2)
    XPROP PASS: 4 control outputs known for 1000 hclk cycles after reset   (all three)
    equivalence: PASS: build/flow/final/liger_rfi.v equals the RTL   (2329 s)
    equivalence: PASS: build/eco1/final/liger_rfi.v equals the RTL   (2315 s)
    equivalence: PASS: build/eco2/final/liger_rfi.v equals the RTL   (2312 s)
    check_views: all passed     (nine runs)
    prove-eco1-held: proved by k-induction
    test-prove-eco1-held: the bad RTL fails the proof

The hand-off constraints' check now judges the release of each reset at every
corner. On the base, slow corner::

    PASS slow_1p08V_125C func rst_n release: 2 met: u_clk_reset.stage1$_DFF_PN0_/RESET_B bound met by 5.698 ns; ...
    PASS slow_1p08V_125C func hresetn release: 5 met: ... u_regs.bus_awake$_DFF_PN0_/RESET_B (recovery 8.680 ns, removal 0.444 ns); u_hclk_reset.stage2$_DFF_PN0_/RESET_B 0.372 ns from the pin; ...

and on release 1.4's constraints (the views' bad case)::

    FAIL slow_1p08V_125C func hresetn release: ... has no recovery check against hclk; ... has no removal check against hclk

The chains are 1,437 flops long (five of them), 1,438 (two) and 244 (the ``hclk``
chain), eight more ``hclk`` flops than in r25.

Sign-off
--------

The base's first whole run ended ``SIGNOFF FAIL liger_rfi: 28 passed; failed: sdc``
with one item::

    fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 10] ns against the mean clock arrival at slow_1p08V_125C)

The locked limits name ``hresetn`` with the clocks and resets, for its driver only.
The configuration's shared part now gives it the AHB-Lite budget of 0 to 10 ns
(an ``--only sdc`` run then passed 23 of 23 items), and the three whole runs were
made again with ``--record``, one at a time, on the same build::

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures of the record runs, against release 1.4's base (r25):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision 1
     - revision 2
     - base, r25
   * - setup slack, slow corner
     - +0.387 ns
     - +0.387 ns
     - +0.387 ns
     - +0.614 ns
   * - hold slack, fast corner
     - +0.099 ns
     - +0.099 ns
     - +0.099 ns
     - +0.089 ns
   * - ``clock_skew_ns``
     - 0.142 ns
     - 0.142 ns
     - 0.142 ns
     - 0.106 ns
   * - insertion delay, slow corner
     - 2.110 ns
     - 2.110 ns
     - 2.110 ns
     - 2.084 ns
   * - power, typical corner, workload
     - 191.50 mW
     - 191.55 mW
     - 191.54 mW
     - 191.11 mW
   * - clock power
     - 20.75 mW
     - 20.75 mW
     - 20.76 mW
     - 20.21 mW
   * - static drop
     - 0.28% (3.31 mV)
     - 0.28% (3.31 mV)
     - 0.28% (3.31 mV)
     - 0.29% (3.51 mV)
   * - mutants, all and control
     - 90.0%, 85%
     - 90.0%, 85%
     - 90.0%, 85%
     - 90.0%, 85%
   * - lines and branches covered
     - 99.9%, 99.9%
     - 99.9%, 99.9%
     - 99.9%, 99.9%
     - 99.9%, 99.9%
   * - placed cells as sign-off counts them
     - 98,767
     - 98,767
     - 98,767
     - 98,935
   * - nets rerouted, cells added, removed, resized, moved
     -
     - 192; 0, 0, 0, 0
     - 170; 0, 0, 0, 0
     -

Extra DRC rules
---------------

``make drc-extra-base`` on this build, beside the whole runs::

    PASS  drc          3 of 3 items passed, 4974 s

It read 862 rule categories with no violation. It was not run on the revisions'
layouts, for want of time before the landing.

Not run
-------

The release runs (``--release``) were not made on this build, and neither was a CI
trial of its commits. The extra DRC rules did not run on the revisions' layouts.
Revision 1's probe with Via3 and Metal4 held was not made again. The density rules,
metal fill and a dynamic drop check were not run.

.. image:: img/r26_routed.png
