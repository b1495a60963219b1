r23: release 1.3 from a clean checkout
======================================

Release 1.3 built from clean checkouts of main into empty build folders, the
project's checks of all three layouts, the whole sign-off runs with ``--record``
that renewed runs/signoff.csv, the release runs on the same build, and the kit's
extra DRC rules on all three layouts.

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
     - 48fa1ab
     - The base's whole sign-off passed (29 checks: power 201.9 mW, setup +0.422 ns,
       hold +0.019 ns), but sign-off's ``clock_skew_ns`` was 0.153 ns against the
       specification's 0.15 ns (layout check 0.138 ns; r22 had 0.132 ns). The run of
       revision 1 and the extra rules on revision 1 were stopped.
     - The branch balance on the routed wires swung: ``clk_tap_group_2``'s pad
       (ahead of a ``buf_16`` tap) moved the branch 0.06 ns from ``buf_2`` to
       ``buf_1``, three times the tune threshold, so rounds 2 to 4 took it slower,
       faster and slower again, and the fourth round's change was never judged. Its
       latest word gate (``u_fft_fwd.u_delay32.g_word[3]``) arrived at 2.219 ns, 0.052
       ns later than in r22. Six other branches swung the same way. The change of
       ce9a801 (the spare flops' scan outputs kept on Metal2 and Metal3) moved the
       routed wires enough to start it.
     - Commit b94a82f: each branch is tuned one way only; a tune that took its
       branch past the target is taken back where the branch stood nearer before,
       and the branch is settled; a settling round judges the last round's tunes
       (specification, Scan and clock trees).
   * - b
     - b94a82f
     - met
     -
     -

Attempt a's balance, on the flow's extraction (spread of the branches' registers)::

    branch routed 2  all: 2.150 to 2.330 ns, spread 0.180 ns
    branch routed 3  all: 2.204 to 2.349 ns, spread 0.145 ns
    branch routed 4  all: 2.197 to 2.330 ns, spread 0.133 ns
    branch balanced  all: 2.204 to 2.349 ns, spread 0.145 ns

Attempt b's, with the take-backs::

    clock trunk: tap:clk_tap_group_2_clk tuned back, -0.039 ns from the target against 0.021 before
    branch routed 4  all: 2.197 to 2.316 ns, spread 0.118 ns
    branch balanced  all: 2.197 to 2.316 ns, spread 0.118 ns

Build
-----

A clean clone of b94a82f with an empty build folder ran ``make -j 3`` on the
prerequisites of ``make signoff`` (the base and both revisions to GDS, the layout,
clock, spare and GDS checks with their bad cases, scan shift and reset from X with
theirs, equivalence of all three with their own RTL, the hand-off views and their
checks, and revision 1's proof): the base's GDS was written 3 minutes after the
clone, and the prerequisites ended after 16. The whole sign-off runs then ran one
at a time with the same command lines as ``make signoff SIGNOFF_FLAGS=--record``
gives them, directly rather than through make, since make runs its phony checks
again before each (27 minutes in attempt a).

Whole sign-off with ``--record`` (25, 27 and 29 minutes on 8 cores, beside
the extra-rule runs below), which renewed runs/signoff.csv::

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Release runs (``--release``) on the same build, one at a time (26, 28 and 27
minutes, the last two beside a CI trial)::

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

Excerpts of the base's run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    PASS  goals        5 of 5 items passed
    power total: 201.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir drop/VSS: 0.2935 % (at most 3), 3.52 mV at hold51976 (19.645, 223.232)
    ir drop/VDD: 0.065833 % (at most 3), 0.79 mV at clock_split_44 (1878, 1104.27)

Revision 2's frozen check, which failed in r22 on one net's Via3 and Metal4, now
passes whole::

    PASS  frozen       12 of 12 items passed

The kit's extra DRC rules, each layout's ``drc`` check alone with ``extra_rules =
true`` as ``make drc-extra`` runs it (the commands of its recipe, started by hand
beside the whole runs, with 3 or 4 cores each)::

    base        PASS  drc  3 of 3 items passed, 3605 s   ran 862 KLayout rules
    revision 1  PASS  drc  3 of 3 items passed, 3558 s   ran 862 KLayout rules
    revision 2  PASS  drc  3 of 3 items passed, 3344 s   ran 862 KLayout rules

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.2, base (r20)
     - release 1.3, base (r23)
     - revision 1 (r23)
     - revision 2 (r23)
   * - power on the workload, typical corner
     - 233.5 mW
     - 201.9 mW
     - 201.9 mW
     - 201.9 mW
   * - flops, SRAMs, clock tree, logic, other buffers (instance report)
     - 89.5, 83.0, 28.2, 21.4, 11.3 mW
     - 62.4, 83.0, 22.0, 22.3, 11.8 mW
     -
     -
   * - sign-off's clock figure
     - 28.3 mW
     - 22.3 mW
     - 22.3 mW
     - 22.3 mW
   * - setup slack, slow corner
     - +0.530 ns
     - +0.377 ns
     - +0.073 ns
     - +0.377 ns
   * - hold slack, fast corner
     - +0.105 ns
     - +0.015 ns
     - +0.015 ns
     - +0.015 ns
   * - ``clk`` skew (``clock_skew_ns``)
     - 0.091 ns
     - 0.131 ns (layout check 0.112 ns)
     - 0.127 ns
     - 0.131 ns
   * - ``clk`` insertion (``clock_latency_ns``)
     - 1.81 ns
     - 2.12 ns
     - 2.12 ns
     - 2.12 ns
   * - static IR drop, VSS
     - 0.30%
     - 0.29% (3.52 mV)
     - 0.29%
     - 0.29%
   * - placed cells (sign-off)
     - 90,030
     - 101,422
     - 101,422
     - 101,422
   * - nets rerouted (frozen check)
     -
     -
     - 223
     - 146

The instance report's classes come from sign-off's ``power/instances.tsv`` of each
run: the SRAM macros, the flops, the clock tree's buffers and inverters, the other
buffers and inverters, and the rest of the logic; the clock gates add 0.35 mW and
the decap, fill and ties 0.03 mW.

The base's worst hold path at the fast corner runs from
``u_flagger.state_write_addr[6]`` into the flag-state SRAM's ``A_ADDR[6]``
(+0.015 ns; the next is +0.061 ns); the routed repair asked for 0.05 ns on the
flow's extraction and left it at +0.019 ns there.

.. image:: img/r23_routed.png
   :width: 100%

CI trials
---------

``.ci/run`` on a clean clone with an empty HOME: 14.2 minutes on commit 1a99221
(beside the extra rules on attempt a's base) and 17.3 minutes on commit 6a9e0e1
(beside revision 1's release run); both passed.

Not done in this run
--------------------

- The fast-corner hold path above was not repaired; it meets hold by +0.015 ns.
- No dynamic drop analysis (design review, E13 and P6).
- The clk skew goal (commit 84bf5d2) came after these runs, so they did not judge it;
  their ``clock_skew_ns`` figures (0.131, 0.127 and 0.131 ns) are under it.
