r15: release 1.0, the base and both revisions from a clean checkout
===================================================================

A clean clone of commit 4752ffa ran ``make -j 3 release``, which is ``make
signoff`` with ``--release`` on each sign-off run: the base's flow to GDS (the same
routed DEF as r12), both revisions on its routed database, the project's checks of
all three, the hand-off views and their checks, and then the release runs of the
base, revision 1 and revision 2, one at a time. It took 93 minutes on 8 threads.

The base and revision 1 passed. Revision 2's release run passed every check but
``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL liger_rfi_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Revision 2's last ``--record`` run had stopped before its power check, so its row
in runs/signoff.csv had no power figure. ``--record --only power`` on the same build
wrote it (227.201 mW), commit 979c41f holds it, and the release run of revision 2
ran again on the same build with that commit. Commit 979c41f changes nothing else
that a build reads, so release 1.0 is commit 979c41f.

The base's bench has run ``edges`` with case ``boundary`` since r12, so its function
figures are new here (27 of 30 and 17 of 20 mutants caught); its layout is r12's.

Last lines of the three release runs::

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

Figures (sign-off's extraction; setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision 1
     - revision 2
   * - setup, hold slack (ns)
     - +0.251, +0.054
     - +0.208, +0.054
     - +0.270, +0.054
   * - power (mW), IR drop (%)
     - 227.2, 0.30
     - 227.3, 0.30
     - 227.2, 0.30
   * - placed cells
     - 87,204
     - 87,275
     - 87,246
   * - mutants caught, all and control (%)
     - 90.0, 85
     - 90.0, 85
     - 90.0, 85
   * - lines and branches covered (%)
     - 99.9, 99.9
     - 99.9, 99.9
     - 99.9, 99.9

The project's own checks in the same target::

    check_layout: all passed
    check_gds_layers: all passed
    PASS clk skew: 0.269 ns against 0.300, insertion 1.532 / 1.654 / 1.801 ns (min / mean / max) at 11235 registers
    check_clocks: all passed, 0 open as pending
    SCAN SHIFT PASS: 8 chains, pattern of 1653 bits        (base and revision 2)
    SCAN SHIFT PASS: 8 chains, pattern of 1654 bits        (revision 1)
    XPROP PASS: 4 control outputs known for 1000 hclk cycles after reset   (each)
    check_views: all passed                                 (three corners of each)
    check_abstract: all passed                              (each)

The equivalence check in the same target proved the routed netlists of the base,
revision 1 and revision 2 each equal to its own RTL.

Not run: the kit's extra DRC rules (as a release leaves them out above 10,000
cells; they passed apart on r11), its density rules and metal fill.
