r24: area recovery, the first layout of release 1.4
===================================================

Release 1.3 started at 59.74% utilization in the locked outline against the
requirements' 58% (r23). Release 1.4 registers the median network after every third
level and the twiddle multipliers' rounded sums in place of their products (commits
6c0630f and f0ed279, specification, Area), and repairs hold a second time on the
routed wires (b1898f1). The run laid the changed RTL out twice in the same outline
and floorplan, built both revisions on each layout, and ran sign-off's timing,
clock, power and drop checks (``--only``) and its function checks with coverage and
mutants.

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
     - b1898f1
     - Nothing failed, but the design review (A3) found the scan enable tree's area
       down from 22,854 to 10,054 um2 and repair up by 11,300 um2.
     - The timing repair after the clock tree found one failing endpoint, sized
       the whole design for area, and took 1,085 of the 2,340 designed scan enable
       buffers out, buffering their loads again under its own names (``rebuffer``,
       473 cells). The tree still met its fanout of 8 and the shift mode's timing.
     - Commit 047095c makes the tree's buffers ``dont_touch`` at the stitch, and
       the routed repair reports hold after its first round (A9).
   * - b
     - 047095c
     - met
     - all 2,340 scan enable buffers stay
     -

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
     - r24 a
     - r24 b
   * - setup, slow corner (sign-off)
     - +0.377 ns
     - +0.611 ns
     - +0.614 ns
   * - hold, fast corner (sign-off)
     - +0.015 ns
     - +0.097 ns
     - +0.089 ns
   * - ``clk`` skew (sign-off, layout check)
     - 0.131, 0.112 ns
     - 0.102, 0.105 ns
     - 0.106, 0.109 ns
   * - insertion delay (sign-off)
     - 2.12 ns
     - 2.05 ns
     - 2.08 ns
   * - SRAM clock lead (layout check)
     - 0.373 ns
     - 0.375 ns
     - 0.378 ns
   * - power (sign-off)
     - 201.9 mW
     - 191.2 mW
     - 191.1 mW
   * - static drop (sign-off)
     - 0.29%
     - 0.29%
     - 0.29%
   * - placed cells: function, spares with ties, decap
     - 98,792, 2,630, 38,334
     - 95,688, 2,669, 38,764
     - 96,266, 2,669, 38,868
   * - scan enable tree, repair (um2)
     - 22,854, 56,789
     - 10,054, 68,089
     - 22,854, 65,440
   * - routed repair's worst fast hold on the flow's extraction, after round 1
       and at the end
     - not reported, +0.020 ns
     - not reported, +0.080 ns
     - +0.090, +0.090 ns (59 hold buffers in round 2)

Attempt b's sign-off run (``--only slack,electrical,clocks,power,ir,goals``)::

    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  power        4 of 4 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 330 s
    figures: power_mw=191.11 period_ns=8 setup_slack_ns=0.61441 hold_slack_ns=0.088826

Its ``goals`` check failed, as attempt a's did, only on the figures that an
``--only`` run does not measure (the bench's latency and the die area). In attempt
b the median's stages keep 0.67, 0.98, 1.08, 0.97 and 0.96 ns at the slow corner on
the flow's extraction, the first after the long wires from the history windows, and
the twiddle multipliers' first cycle 0.67 ns. Revision 1's flag-state write data
keeps +0.60 ns of setup on the flow's extraction (+2.29 ns on the base), and in
attempt a both revisions passed sign-off's ``frozen`` check (10 and 12 items).

The hold fix
------------

In r23 the routed repair's first round inserted ``hold52580`` (a ``buf_1``) between
``u_flagger.state_write_addr[6]`` and its slew buffer into the flag-state SRAM's
``A_ADDR[6]``, and judged the path by its estimate of the new wires. Placed and
routed beside the flop, the buffer added 0.049 ns, and the extracted path kept
0.019 ns of the 0.05 ns that the repair asked for. The second round of the routed
repair now repairs hold again on the extracted wires of the first (70 more hold
buffers in attempt a after 585 in the first round, 59 after 620 in attempt b), and
the worst fast-corner path keeps +0.090 ns on the flow's extraction and +0.089 ns
at sign-off (attempt b). In attempt b the first round alone already left +0.090
ns, so this release's margin does not rest on the second round.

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
