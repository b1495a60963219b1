r24: area recovery, the first layout of release 1.4
===================================================

Release 1.3 started at 59.74% utilization in the locked outline against the
requirements' 58% (r23). Release 1.4 registers the median network after every third
level and the twiddle multipliers' rounded sums in place of their products (commits
6c0630f and f0ed279, specification, Area), and repairs hold a second time on the
routed wires (b1898f1). This run laid out commit b1898f1 in the same outline and
floorplan, built both revisions on it, and ran sign-off's timing, clock, power and
drop checks (``--only``) and its function checks with coverage and mutants.

Synthesis first
---------------

Each candidate was synthesized with the project's script at 3 threads before any
layout (cells from synthesis and registers, against 1,236,709 um2 and 11,608):

.. list-table::
   :header-rows: 1

   * - candidate
     - cells from synthesis
     - registers
     - estimate's spare time
   * - median latency 10 (release 1.3)
     - 1,236,709 um2
     - 11,608
     - 0.03 ns
   * - median latency 6, cuts after levels 1, 4, 7, 10, 13, 15
     - 1,200,737 um2
     - 10,952
     - 0.01 ns
   * - median latency 5, cuts after 1, 5, 9, 13, 15
     - 1,190,245 um2
     - 10,648
     - 0.007 ns (median)
   * - median latency 5, cuts after 3, 6, 9, 12, 15
     - 1,190,340 um2
     - 10,696
     - 0.04 ns
   * - median latency 4, cuts after 1, 6, 11, 15
     - 1,199,340 um2
     - 10,536
     - 0.01 ns
   * - median latency 4, cuts after 3, 7, 11, 15
     - 1,187,518 um2
     - 10,504
     - 0.003 ns (median)
   * - median latency 4, cuts after 4, 8, 12, 15
     - 1,185,296 um2
     - 10,392
     - 0.004 ns (median)
   * - the fourth row with the twiddle sums registered (taken)
     - 1,156,215 um2
     - 10,168
     - 0.03 ns

Floorplan report
----------------

Before (r23) and after (r24)::

    cells from synthesis         1237070.6 um2        cells from synthesis         1156587.5 um2
    scan increase (11591 flops)   168245.7 um2        scan increase (10151 flops)   147343.8 um2
    macros                       1398677.3 um2        macros                       1398677.3 um2
    total                        2803993.6 um2        total                        2702608.6 um2
    utilization                      59.74 %          utilization                      57.58 %

``check_floorplan`` and ``check_layout`` now pass the utilization (57.58% against
58%). The spare grid found room for 113 islands where r23 found 111, and
``check_spares`` expects the new count.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - setup, slow corner (sign-off)
     - +0.377 ns
     - +0.611 ns
   * - hold, fast corner (sign-off)
     - +0.015 ns
     - +0.097 ns
   * - ``clk`` skew (sign-off, layout check)
     - 0.131, 0.112 ns
     - 0.102, 0.105 ns
   * - insertion delay (sign-off)
     - 2.12 ns
     - 2.05 ns
   * - SRAM clock lead (layout check)
     - 0.373 ns
     - 0.375 ns
   * - power (sign-off)
     - 201.9 mW
     - 191.2 mW
   * - static drop (sign-off)
     - 0.29%
     - 0.29%
   * - placed cells: function, spares with ties, decap
     - 98,792, 2,630, 38,334
     - 95,688, 2,669, 38,764
   * - routed repair's worst hold on the flow's extraction
     - +0.020 ns
     - +0.080 ns

The sign-off run (``--only slack,electrical,clocks,power,ir,goals``)::

    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  power        4 of 4 items passed, 253 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  ir           2 of 2 items passed, 662 s
    figures: power_mw=191.17 period_ns=8 setup_slack_ns=0.61148 hold_slack_ns=0.097166

Its ``goals`` check failed only on the figures that an ``--only`` run does not
measure (the bench's latency and the die area). The median's stages keep 0.72,
0.95, 1.03, 0.85 and 0.95 ns at the slow corner on the flow's extraction, the first
after the long wires from the history windows, and the twiddle multipliers' first
cycle 0.62 ns. Revision 1's patched layout keeps +0.20 ns of setup on the flow's
extraction and both revisions pass sign-off's ``frozen`` check (10 and 12 items).

The hold fix
------------

In r23 the routed repair's first round inserted ``hold52580`` (a ``buf_1``) between
``u_flagger.state_write_addr[6]`` and its slew buffer into the flag-state SRAM's
``A_ADDR[6]``, and judged the path by its estimate of the new wires. Placed and
routed beside the flop, the buffer added 0.049 ns, and the extracted path kept
0.019 ns of the 0.05 ns that the repair asked for. The second round of the routed
repair now repairs hold again on the extracted wires of the first (70 more hold
buffers in r24, after 585 in the first round), and the worst fast-corner path keeps
+0.080 ns on the flow's extraction and +0.097 ns at sign-off.

Function checks
---------------

``--only lock,design,bench,coverage,mutants`` passed: latency 2,559 cycles with a
spread of 0, 512 cycles a frame. Six mutants survive. Mutant 7 of r22 (a bit of the
twiddle's saturation compare) is gone with the changed twiddle, and mutant 3 is new:
bit 5 of ``b`` stuck at 0 in median cell 62's compare (level 4, now in stage 2).
The median's unit test fails on exactly that mutant (``make test-unit-median``, 24
errors in 104,251 checks), and the locked testbench can't change, so
signoff/pending lists it.

Not run here: the whole sign-off runs, DRC, LVS and the extra rules (the release
build runs them).

.. image:: img/r24_routed.png
