r12: the base in the locked outline, from a clean checkout, and its release run
===============================================================================

The locked limits now hold the outline (``die_area_um2`` at most 4,817,000 um2).
r12 is ``make signoff`` from a clean clone of commit e03ef66, which copies the lock
and changes nothing that the layout reads. The flow rebuilt r11's routed DEF
(SHA-256 baca95fd…), so r12's layout is r11's. The whole target took 28 minutes on
8 threads, and ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=4.8161e+06 core_area_um2=4.2728e+06 cell_area_um2=1.4279e+06
             power_mw=227.2 period_ns=8 setup_slack_ns=0.25114 hold_slack_ns=0.053948
    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die is 2,688 x 1,791.72 um (4,816,143 um2). The figures equal r11's, so
runs/signoff.csv was not recorded again. The project's own checks in the same
target::

    check_layout: all passed
    check_gds_layers: all passed
    PASS clk skew: 0.269 ns against 0.300, insertion 1.532 / 1.654 / 1.801 ns (min / mean / max) at 11235 registers
    PASS clk SRAM lead: 0.373 ns ahead of the register mean against 0.400 +- 0.075
    PASS leaf room: 124 leaves in u_flagger, u_regs, widest 6 sinks, at least 2 free of 8
    check_clocks: all passed, 0 open as pending
    SCAN SHIFT PASS: 8 chains, pattern of 1653 bits

Then ``signoff run signoff/liger_rfi.toml --release`` on the same build (21 minutes
on 8 threads). It found nothing that the whole run had not, and ended::

            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars left no item open, so signoff/pending stays empty.

This routed database, commit e03ef66 and run r12, is the start of both revisions. The
base layout changes after it only for a reason written in a run record, and both
revisions are then built again on it.

Not run: the kit's extra DRC rules (they ran apart on r11 and passed), its density
rules and metal fill.
