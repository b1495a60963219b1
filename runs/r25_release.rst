r25: release 1.4 from a clean checkout
======================================

Release 1.4 built from clean checkouts of main into empty build folders with the
release's own commands: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` built the base
and both revisions to GDS, ran the project's checks of all three once, and then the
three whole sign-off runs with ``--record``, one at a time, which renewed
runs/signoff.csv. ``make release`` on the same build then ran the three release
runs alone, and ``make drc-extra`` the kit's extra DRC rules on all three layouts.
The routed base is identical to r24's attempt b (the same DEF, byte for byte).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - what failed
     - cause
     - fix
   * - a
     - bb7317d
     - ``prove-eco1-held`` (revision 1's held-bit proof) ended UNKNOWN after 2
       minutes: the induction step failed ``joined_late``.
     - The proof's lemmas counted the history's first boundary at cycle 502 of the
       schedule, which a median latency of 10 gave; release 1.4's latency of 5 puts
       it at 507.
     - Commit 1837827 derives the boundary from ``MEDIAN_LATENCY``; the proof
       passes and still fails on its bad RTL.
   * - b
     - 1837827
     - The project's checks passed, but the base's whole run ended ``SIGNOFF FAIL
       liger_rfi: 27 passed; failed: mutants, ir``: ``No space left on device``
       in the mutants check, and the drop check read a cut-off current file.
     - The disk filled with old build folders beside this build and a CI trial.
     - The old folders were removed (66 GB free), and the same command on the same
       build ran again; the checks' pass stamps held, so it ran the three whole
       runs alone.
   * - c
     - 1837827
     - met
     -
     -

Build and checks
----------------

A clean clone of 1837827 with an empty build folder ran ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` (attempt b). It built the base to GDS in about 5 minutes,
both revisions on it, the hand-off views of all three, and ran the project's checks
once each:

    check_floorplan: all passed, 0 open as pending
    check_layout: all passed, 0 open as pending
    check_spares: all passed
    check_clocks: all passed, 0 open as pending
    SCAN SHIFT PASS: 8 chains, pattern of 1484 bits     (base, revision 1, revision 2)
    XPROP PASS: 4 control outputs known for 1000 hclk cycles after reset     (all three)
    equivalence: exit 0 after 1055 s
    equivalence: PASS: build/flow/final/liger_rfi.v equals the RTL
    equivalence: PASS: build/eco1/final/liger_rfi.v equals the RTL     (1063 s)
    equivalence: PASS: build/eco2/final/liger_rfi.v equals the RTL     (1050 s)
    check_views: all passed     (nine runs)
    prove-eco1-held: proved by k-induction
    test-prove-eco1-held: the bad RTL fails the proof

with every bad-input case failing as it must (layout, spares, GDS layers, clocks,
scan shift, views). The routed base's DEF has the same sha256 as r24 attempt b's.
After attempt b's disk fault, the same command on the same build (attempt c) ran
the three whole sign-off runs at once, with no check run again::

    signoff run signoff/liger_rfi.toml --record -j 8 --out build/signoff/liger_rfi
    ...
    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make revisions-signoff SIGNOFF_FLAGS="--record"

The record runs::

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``make release`` on the same build ran only the three release runs::

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Sign-off's figures of the record runs, against release 1.3's (r23):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision 1
     - revision 2
     - base, r23
   * - setup slack, slow corner
     - +0.614 ns
     - +0.614 ns
     - +0.614 ns
     - +0.377 ns
   * - hold slack, fast corner
     - +0.089 ns
     - +0.089 ns
     - +0.089 ns
     - +0.015 ns
   * - ``clock_skew_ns``
     - 0.106 ns
     - 0.106 ns
     - 0.106 ns
     - 0.131 ns (the ``hclk`` spread)
   * - insertion delay, slow corner
     - 2.084 ns
     - the base's tree
     - the base's tree
     - 2.122 ns
   * - power, typical corner, workload
     - 191.11 mW
     - 191.18 mW
     - 191.14 mW
     - 201.86 mW
   * - clock power
     - 20.21 mW
     - 20.22 mW
     - 20.22 mW
     - 22.3 mW
   * - static drop
     - 0.29% (3.51 mV)
     - 0.29%
     - 0.29%
     - 0.29% (3.52 mV)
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
   * - nets rerouted, cells added, removed, resized, moved
     -
     - 218; 0, 0, 0, 0
     - 147; 0, 0, 0, 0
     -

The floorplan report of this build gives 57.58% (1,156,587.5 + 147,343.8 +
1,398,677.3 um2 of 4,694,041 um2), as r24's. Revision 1's change still routes on
Via3 and Metal4: its frozen check with those two layers held as well fails on 197
nets (a probe on r24 attempt b's identical base), so its masks stay Metal1 to Metal4
and Via1 to Via3. Revision 2 holds Via3 and Metal4, its goal.

Extra DRC rules
---------------

``make drc-extra-base``, ``drc-extra-eco1`` and ``drc-extra-eco2`` on the release
build, beside the whole runs:

    PASS  drc          3 of 3 items passed, 4020 s     (base)
    PASS  drc          3 of 3 items passed, 3253 s     (revision 1)
    PASS  drc          3 of 3 items passed, 3206 s     (revision 2)

Each read 862 rule categories with no violation. They ran with sign-off's default
thread count, beside the record and release runs.

Not run: the density rules and metal fill, which are the chip's; a dynamic drop
check.

.. image:: img/r25_routed.png
