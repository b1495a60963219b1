Runs
====

One line for each run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and the clock
uncertainty, with ideal clocks and wires estimated from placement. Hold, overflow
and DRC wait for the clock tree and routing.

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
