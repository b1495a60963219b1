# Liger-RFI

Liger-RFI removes narrowband radio interference from one polarization of an
air-shower station's 16-bit I/Q baseband stream. It cuts the stream into 512-sample
frames at 50% overlap, takes a 512-point FFT, estimates the background of every bin as
the median of 25 stored log-power values, zeroes bins that stand above background plus
a programmed threshold, and rebuilds the stream with an inverse FFT and overlap-add.
It is a flat block in IHP SG13G2 at a 125 MHz sample clock with 17 SRAM macros and an
AHB-Lite register interface. The specification is doc/plan.rst, the ports and
registers are in doc/interface.rst, and the design review is doc/design_review.rst.

![placed layout, run r03](runs/img/r03_placed.png)

The block is **not signed off**: it is placed, not yet clock-tree built or routed.

## Targets and results

| target | specification | result | from |
| --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns, slow corner, 240 ps setup uncertainty | WNS +0.41 ns after placement (ideal clocks) | run r03 |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | WNS +6.89 ns after placement | run r03 |
| hold, both clocks | 50 ps, slow and fast corners | not run (no clock tree yet) | |
| modes | `func`, `shift` at 25 MHz | both SDCs pass sign-off's early constraint checks | CI, `signoff run --early` |
| throughput | one frame per 512 cycles | 512 cycles | testbench run `workload` |
| latency | constant, at most 4,096 cycles | 2,559 cycles, spread 0 | testbench run `workload` |
| outline | 3:2 at 58% starting utilization | 2,688 x 1,792 um die, 58.10% | run r03 |
| size | about 110,000 placed cells (planned) | 84,787 placed instances at DATAPATH_WIDTH 16 | run r03 |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | held by the floorplan check | run r03 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the full RTL of every unit at full size, the reference model and its
generated cases, the self-checking testbench, constraints by mode, synthesis,
floorplan, macro and pin placement, power grid, scan flop swap, global placement and
placed timing. Open: scan stitching, the clock trees, hold repair, routing, GDS,
power and IR drop, and the whole sign-off run (see signoff/pending once it exists).

The block is closed flat as one level, so no timing script across levels is needed.

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model's self-test, the unit tests, the sign-off command on the RTL
(`lock`, `design`, `bench` and mutants), synthesis and layout at full size through
placed timing, the floorplan check and its bad-input test, sign-off's early checks on
the placed DEF, and the equivalence check of the placed netlist against the RTL.
`make place` builds the layout alone; every stage reruns only when the content of
its inputs changes.

Tools that the project needs: the `signoff` command (the project's sign-off), Python
3 with NumPy, Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation
and equivalence tools that tools/README.rst names, with their versions and the steps
they run.
