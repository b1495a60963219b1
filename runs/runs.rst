Runs
====

One line for each run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and the clock
uncertainty. Up to r03 clocks are ideal and wires estimated from placement; from r04
on, clocks are propagated and the figures are the sign-off command's, on its own
extraction, unless the row says "flow". Hold is the worst at the fast corner (1.32 V,
-40 C), overflow is global routing's, and DRC counts the router's violations.
The sign-off command's ``--record`` run of r11 wrote runs/signoff.csv, the main
figures that later whole runs are held to.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS clk / hclk (ns)
     - TNS clk (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - placed timing
     - +0.30 / +7.24
     - 0
     - not run
     - not run
     - not run
     - core 2,817 x 1,879 um, 51.5%
     - r01_first_floorplan
   * - r02
     - pins (failed)
     -
     -
     -
     -
     -
     - core 2,688 x 1,796 um, 56.5%
     - r02_north_pins
   * - r03
     - placed timing
     - +0.41 / +6.89
     - 0
     - not run
     - not run
     - not run
     - core 2,653 x 1,769 um, 58.1%; 84,787 placed instances
     - r03_placed_58
   * - r04
     - routed, GDS (sign-off: 7 checks fail)
     - -0.19 / +7.16 (flow +0.08 / +7.16)
     - -0.50
     - flow +0.06
     - 0
     - 0
     - 2.825 mm2 of cells and macros, 60%; 86,846 placed instances
     - r04_first_route
   * - r05
     - routed, GDS (sign-off on timing and netlist only)
     - met in every mode and corner (flow +0.36 / +6.83)
     - 0
     - met (flow +0.12)
     - 0
     - 0
     - about 60%
     - r05_port_buffers
   * - r06
     - routed, GDS, whole sign-off (stopped in the extra DRC rules)
     - met in every mode and corner (flow +0.46 / +6.6)
     - 0
     - met (flow +0.11)
     - 0
     - 0
     - about 60%
     - r06_whole_signoff
   * - r07, r08
     - routed, GDS (sign-off on timing, netlist and gate-level runs)
     - +0.074 (flow +0.40 / +6.63)
     - 0
     - +0.070 (flow +0.08)
     - 0
     - 0
     - about 60%
     - r08_electrical_rounds
   * - r09, r10
     - routed (r10's netlist unreadable by sign-off)
     - flow +0.46 / +7.27
     - 0
     - flow +0.08
     - 0
     - 0
     - about 60%
     - r11_signoff
   * - r11
     - routed, GDS, whole sign-off: SIGNOFF PASS (30 checks)
     - +0.251 (flow +0.46 / +7.27)
     - 0
     - +0.054
     - 0
     - 0
     - 1.428 mm2 of cells, 87,204 placed cells, 66.2%
     - r11_signoff
   * - r12
     - r11 rebuilt from a clean checkout, whole run and release run: both SIGNOFF PASS
       (30 checks, outline goal judged)
     - +0.251 (flow +0.46 / +7.27)
     - 0
     - +0.054
     - 0
     - 0
     - 1.428 mm2 of cells, 87,204 placed cells, 66.2%, die 4,816,143 um2
     - r12_closure
   * - r13
     - revision 1 on the routed base, GDS, release run: SIGNOFF PASS
     - +0.208 (flow +0.34 at the touched endpoints)
     - 0
     - +0.054
     - 0
     - 0
     - 70 cells added, 0 moved
     - r13_eco1
   * - r14
     - revision 2 on the routed base, GDS, release run: SIGNOFF PASS
     - +0.270
     - 0
     - +0.054
     - 0
     - 0
     - 42 cells added, 0 moved
     - r14_eco2
   * - r15
     - release 1.0: base, both revisions, release runs from a clean checkout
     - +0.251
     - 0
     - +0.054
     - 0
     - 0
     - 87,204 placed cells
     - r15_release
   * - r16
     - the designed clk trunk, five attempts on r15's placement, routed and repaired
       (flow only)
     - flow +0.48 (attempt 5)
     - 0
     - flow +0.10
     - 0
     - 0
     - clk skew 0.125 ns on the flow's extraction (release 1.0: 0.269), 120 pads
     - r16_clock_trunk
   * - r17
     - release 1.1: base and both revisions rebuilt on the designed trunk, whole runs
       with ``--record`` and release runs from a clean checkout; extra DRC rules on
       all three
     - +0.581 (revisions +0.483 / +0.581)
     - 0
     - +0.094
     - 0
     - 0
     - 87,617 placed cells, clk skew 0.128 ns
     - r17_release
   * - r18
     - spare cells and decap in the base, whole sign-off (``record`` off release
       1.1's figures); revision 1 on spares, two attempts
     - +0.376 (revision 1 -0.86, -1.47, flow)
     - 0
     - +0.050
     - 0
     - 0
     - 89,996 placed cells (87,650 function, 2,346 spare), 47,405 decap, clk skew
       0.088 ns
     - r18_spares_decap
   * - r19
     - the pool on the compare, nets kept low, the memory tap, held routing; both
       revisions metal-only (flow)
     - +0.42 flow (revisions +0.07 / +0.42)
     - 0
     - +0.10 flow
     - 0
     - 0
     - 87,672 function cells, 2,358 spare with ties, 47,314 decap
     - r19_metal_only
   * - r20
     - release 1.2: spare cells and decap in the base, both revisions metal-only on
       its spares; whole runs with ``--record`` and release runs from a clean
       checkout
     - +0.530 (revisions +0.172 / +0.530)
     - 0
     - +0.105
     - 0
     - 0
     - 90,030 placed cells (87,672 function, 2,358 spare with ties), 47,314 decap,
       clk skew 0.091 ns
     - r20_release
   * - r21
     - release 1.3's base: circular FFT delay lines, grouped word-gate taps, small
       tree cells, the frozen outline; whole sign-off of the base, power 201.5 mW
     - +0.407
     - 0
     - +0.066
     - 0
     - 0
     - 101,302 placed cells (98,735 function, 2,567 spare with ties), 41,633 decap,
       59.7% starting utilization, clk skew 0.121 ns
     - r21_power
   * - r22
     - release 1.3's base with the rewired nets free of repair buffers, room on
       revision 1's flag registers and a larger flag compare pool; both revisions
       built again; whole sign-off of all three with ``--record``
     - +0.390 (revisions: see r22_revisions)
     - 0
     - +0.057
     - 0
     - 0
     - 101,494 placed cells (98,864 function, 2,630 spare with ties), 38,334 decap,
       clk skew 0.132 ns, power 201.8 mW
     - r22_revisions
   * - r23
     - release 1.3 from a clean checkout of b94a82f: the base's branch balance tuned
       one way (attempt a's 0.153 ns of skew), both revisions, whole sign-off of all
       three with ``--record``, the release runs and the extra DRC rules on all three
     - +0.377 (revision 1 +0.073, revision 2 +0.377)
     - 0
     - +0.015
     - 0
     - 0
     - 101,422 placed cells (98,792 function, 2,630 spare with ties), 38,334 decap,
       clk skew 0.131 ns, power 201.9 mW
     - r23_release
   * - r24
     - release 1.4's layouts: the median in 5 stages of three levels, the twiddle
       sums registered, hold repaired twice on the routed wires, and (attempt b)
       the scan enable tree kept from repair; both revisions; sign-off's timing,
       clock, power and drop checks
     - +0.614
     - 0
     - +0.089
     - 0
     - 0
     - 98,935 placed cells (96,266 function, 2,669 spare with ties), 38,868 decap,
       57.58% starting utilization, clk skew 0.106 ns, power 191.1 mW (attempt b)
     - r24_area
   * - r25
     - release 1.4 from a clean checkout of 1837827 with make's own commands: the
       base and both revisions, their checks once, whole sign-off of all three
       with ``--record``, then ``make release`` and the extra DRC rules on all three
     - +0.614 (revisions +0.614)
     - 0
     - +0.089
     - 0
     - 0
     - 98,935 placed cells (96,266 function, 2,669 spare with ties), 38,868 decap,
       57.58% starting utilization, clk skew 0.106 ns, power 191.1 mW
     - r25_release
   * - r26
     - release 1.5: the probe's request tag and the release of ``hresetn`` as an
       AHB-Lite input; the routed repair trims the clock gate groups' words; both
       revisions; whole sign-off of all three with ``--record`` and the extra DRC
       rules on the base
     - +0.387 (revisions +0.387 ns, +0.387 ns)
     - 0
     - +0.099
     - 0
     - 0
     - 98,767 placed cells (96,098 function, 2,669 spare with ties), 38,814 decap,
       57.63% starting utilization, clk skew 0.142 ns, power 191.5 mW
     - r26_release
