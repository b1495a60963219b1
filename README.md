# Liger-RFI

Liger-RFI removes narrowband radio interference from one polarization of an
air-shower station's 16-bit I/Q baseband stream. It cuts the stream into 512-sample
frames at 50% overlap, takes a 512-point FFT, estimates the background of every bin as
the median of 25 stored log-power values, zeroes bins that stand above background plus
a programmed threshold, and rebuilds the stream with an inverse FFT and overlap-add.
It is a flat block in IHP SG13G2 at a 125 MHz sample clock with 17 SRAM macros and an
AHB-Lite register interface. The specification is doc/plan.rst, the ports and
registers are in doc/interface.rst, the design review is doc/design_review.rst, and
the notes for chip integration are doc/integration.rst.

![routed layout, run r11](runs/img/r11_routed.png)

The base and its two functional revisions are delivered side by side in the same
outline. Revision 1 (flag hysteresis, `eco1`) keeps a bin flagged while it stays
within 3 dB below the flag bound, and revision 2 (flag-count alarm, `eco2`) adds a
sticky STATUS bit for a frame that flags more than 64 bins. Each revision is a patch
of the base's sources in eco/NAME/ and a scripted change on the base's routed
database, and each waits for its own approval.

Release 1.0 is commit 979c41f. From a clean checkout, `make release` built the
base and both revisions to GDS, ran the project's own checks on all three and the
sign-off command with `--release` on each (run r15; revision 2's run was repeated
on the same build after its missing power figure was recorded):

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty, so the base and both revisions are **signed off** at their
targets.

## Targets and results

Figures from the release runs of release 1.0 (run r15; runs r13 and r14 describe the revisions), at the slow
corner for setup and the fast corner for hold, on sign-off's own extraction.

| target | specification | base (r15) | revision 1 (r13) | revision 2 (r14) |
| --- | --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns at the slow corner, 5% derates, 240 ps setup uncertainty | setup slack +0.251 ns | +0.208 ns | +0.270 ns |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | met | met | met |
| hold | slow, typical and fast corners, 50 ps uncertainty | +0.054 ns | +0.054 ns | +0.054 ns |
| modes | `func`, and `shift` at 25 MHz | met at every corner | met | met |
| throughput | one frame per 512 cycles | 512 cycles | 512 | 512 |
| latency | constant, at most 4,096 cycles | 2559 cycles, spread 0 | 2559, spread 0 | 2559, spread 0 |
| outline | at most 4,817,000 um2 (the locked 2,688 x 1,792 um) | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 |
| size | 87,204 placed cells at `DATAPATH_WIDTH` 16, the specification's Size section (the first plan's 110,000 is more than the widest accepted datapath gives) | 87,204 placed cells, as planned, at 66.2% utilization | 87,275 | 87,246 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | held | held | held |
| static IR drop | 3% per rail, fed where the chip's straps cross every 200 um | 0.30% (3.5 mV) | 0.30% | 0.30% |
| power | | 227.2 mW on the workload (typical corner) | 227.3 mW | 227.2 mW |
| DRC, LVS, antennas | clean | clean | clean | clean |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% |
| coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% |
| clock skew | sign-off's `clock_skew_ns`; the layout check holds 0.3 ns on its own extraction | 0.356 ns (layout check 0.269 ns) | 0.356 ns | 0.356 ns |
| cells added | at most 150 | | 70 | 42 |
| cells moved | at most 1,744 (2% of 87,204) | | 0 | 0 |

## Revisions and their disturbance

Sign-off's `frozen` check compares each revision's routed layout with the base's
routed DEF (r12): ports, pins, pin order, outline and clock tree are unchanged but
for the new registers' clock pins, which its configuration lists.

| figure | revision 1 (r13) | revision 2 (r14) |
| --- | --- | --- |
| cells added | 70 | 42 |
| cells removed | 0 | 0 |
| cells resized | 5 | 3 |
| cells moved | 0 | 0 |
| nets rerouted | 215 | 169 |
| new registers | `u_flagger.state_word[15]` (scan chain 4, 1,606 flops) | `u_regs.status[3]`, `u_regs.irq_enable[3]` (scan chain 7, 222 flops) |
| ID register | 0x4C524602 | 0x4C524603 |

Each revision's routed netlist is proved equal to its own patched RTL, by sign-off's
`equiv` (against the resynthesized RTL) and `rtl` checks and by the project's
equivalence check (`make eco1-checked`, `make eco2-checked`). The run records
runs/r13_eco1.rst and runs/r14_eco2.rst give the slack before and after on the
paths that each revision touches, and what failed on the way.

## What is closed and what is open

Closed: the full RTL of every unit at full size, frozen at commit 71c897e (see the
specification, RTL freeze), the reference model and its generated cases, the
self-checking testbench of 11 runs (12 on each revision), constraints by mode,
synthesis, floorplan, macro and pin placement, power grid, scan stitching, clock
trees, routing, routed repair, the GDS merge, both revisions as scripted changes on
the routed base, and the hand-off views with their checks. CI's test command took
11.5 minutes in the last trial on a clean clone with an empty HOME (commit d2ee3a4), against the aim of 30,
and 22.5 minutes in a second trial that ran beside the release build.

Open, and written down:

- The grid has Metal5 straps over the upright macros only, not across the whole core
  as the floorplan plan first drew them, because they blocked the rails' via stacks
  to TopMetal1. The drop is 0.30%, a tenth of the budget (specification, Power grid).
- The kit's extra DRC rules are left out of the whole and release runs, as a release
  leaves them out above 10,000 cells, because they take an hour on this die. A
  separate `--only drc` run with them on r11 passed. The density rules and metal
  fill were not run; they are the chip's (integration notes).
- The `clk` tree spreads over 0.356 ns on sign-off's extraction, against the 0.15 ns
  that the tree builder aimed at, because one trunk branch routes round the middle
  macro row (specification, Scan and clock trees). The layout check's own figure,
  0.269 ns on the flow's extraction, is the lower of the two.
- Five surviving mutants stay, with their reasons in the design review (Reading of
  the landed design): four rest on an argument and identical port traces, and one
  (a synchronizer stage without reset) changes a message's arrival by one `hclk`
  cycle, which the specification does not bound from below.
- Revision 1's `state_ready` term in its hold condition is exercised by no test: a
  version without it passes every run, because the first frame after a reset is
  never active (runs/r13_eco1.rst).
- The hand-off parasitics and timing models come from the layout tool's extraction,
  which times the worst internal path about 0.1 ns worse than sign-off's
  (tools/README.rst).

## Building and testing

The test command, which CI runs, is:

    make check

It runs two parts side by side. The first runs the model's self-test, the unit tests
and the sign-off command on the RTL (`lock`, `design`, `bench`, `coverage` and
`mutants`), and `lock`, `design` and `bench` on each revision's patched RTL. The
second builds the layout at full size from synthesis to GDS. On the placed design it
runs the floorplan check and sign-off's early constraint checks. On the routed design
it runs sign-off's layout, netlist and timing checks in both modes and at every
corner, the project's layout and clock checks, the scan shift and reset simulations
of the routed netlist, the equivalence check of the routed netlist against the RTL,
and the hand-off views' checks. Each of the project's checks also runs once on a bad
input, where it must fail. A miss fails CI unless signoff/pending lists it.

`make signoff` rebuilds every result from a clean checkout: the base to GDS, both
revisions on its routed database, the project's checks of all three (equivalence
with their own RTL, scan shift through their chains, reset from X, hand-off views),
and then the whole sign-off run of the base, revision 1 and revision 2, one after
another. `make release` is the same with `--release` on each run. `make views`
builds the hand-off views of all three under build/views/NAME: GDS, LEF abstract,
Liberty models and SPEF at the slow, typical and fast corners, the routed netlist and
the stand-alone SDC of both modes. `make signoff` and `make release` build every one
of them before they check them. `make eco1` or `make eco2` builds one revision's
layout. Every stage saves its database, and reruns only when the content of its
inputs changes.

Tools that the project needs: the `signoff` command (the project's sign-off), Python
3 with NumPy, Verilator, OpenROAD, OpenSTA, KLayout and Tcl, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with their
versions and the steps they run.
