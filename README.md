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

Release 1.1 is commit ef43140 (the r17 build is of commit 79c558f; ef43140 adds its
record, documents and two scripts that make does not run, and later commits change
documents only). It gives the `clk` tree a trunk designed from the
floorplan (specification, Scan and clock trees; runs r16 and r17), times the flow on
sign-off's extraction data, and rebuilds both revisions on the new base. From a clean
checkout, `make signoff` with `--record` built the base and both revisions to GDS, ran
the project's own checks on all three and the whole sign-off run on each, and the
release runs followed on the same build (run r17):

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty, so the base and both revisions are **signed off** at their
targets. Release 1.0 is commit 979c41f (run r15).

## Targets and results

Figures from the release runs of release 1.1 (run r17), at the slow corner for setup
and the fast corner for hold, on sign-off's own extraction; release 1.0's base (r15)
for comparison.

| target | specification | base (r17) | revision 1 (r17) | revision 2 (r17) | base, release 1.0 (r15) |
| --- | --- | --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns at the slow corner, 5% derates, 240 ps setup uncertainty | setup slack +0.581 ns | +0.483 ns | +0.581 ns | +0.251 ns |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | met | met | met | met |
| hold | slow, typical and fast corners, 50 ps uncertainty | +0.094 ns | +0.094 ns | +0.094 ns | +0.054 ns |
| modes | `func`, and `shift` at 25 MHz | met at every corner | met | met | met |
| throughput | one frame per 512 cycles | 512 cycles | 512 | 512 | 512 |
| latency | constant, at most 4,096 cycles | 2559 cycles, spread 0 | 2559, spread 0 | 2559, spread 0 | 2559, spread 0 |
| outline | at most 4,817,000 um2 (the locked 2,688 x 1,792 um) | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 |
| size | about 87,000 placed cells at `DATAPATH_WIDTH` 16, the design's own count (specification, Size; the first plan's 110,000 is more than the widest accepted datapath gives) | 87,617 placed cells, 66.5% utilization | 87,696 | 87,662 | 87,204 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | held | held | held | held |
| static IR drop | 3% per rail, fed where the chip's straps cross every 200 um | 0.31% (3.7 mV) | 0.31% | 0.31% | 0.30% |
| power | | 231.9 mW on the workload (typical corner), clock tree 27.3 mW | 232.0 mW, clock tree 27.3 mW | 231.9 mW, clock tree 27.3 mW | 227.2 mW, clock tree 22.7 mW |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| DRC with the kit's extra rules | clean | clean (862 rules, `make drc-extra-base`) | clean (`drc-extra-eco1`) | clean (`drc-extra-eco2`) | clean on r11 only |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% |
| coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% |
| clock skew | 0.15 ns over the `clk` registers at the slow corner (sign-off's `clock_skew_ns`); the layout check holds the same on the flow's extraction | 0.128 ns (layout check 0.125 ns; fast corner 0.095 ns) | 0.126 ns | 0.128 ns | 0.356 ns |
| SRAM clock lead | 0.4 ns within 0.075 ns ahead of the register mean, slow corner | 0.389 ns | the base's tree, frozen | the base's tree, frozen | 0.373 ns |
| cells added | at most 150 | | 78 | 45 | |
| cells moved | at most 1,744 (2% of 87,204, the configurations' goal; 2% of 87,617 is 1,752) | | 3 | 2 | |

## Revisions and their disturbance

Sign-off's `frozen` check compares each revision's routed layout with the base's
routed DEF of release 1.1: ports, pins, pin order, outline and clock tree are
unchanged but for the new registers' clock pins, which its configuration lists. Both
revisions were rebuilt on the new base by their unchanged scripts; revision 1's patch
lost its `state_ready` term, which a proof on its RTL shows to be dead logic
(runs/r17_release.rst).

| figure | revision 1 (r17) | revision 2 (r17) |
| --- | --- | --- |
| cells added | 78 | 45 |
| cells removed | 0 | 0 |
| cells resized | 5 | 4 |
| cells moved | 3 | 2 |
| nets rerouted | 236 | 170 |
| new registers | `u_flagger.state_word[15]` on a leaf of 5 sinks (scan chain 4) | `u_regs.status[3]`, `u_regs.irq_enable[3]` on one `hclk` leaf, 5 and 6 sinks (scan chain 7, 222 flops) |
| ID register | 0x4C524602 | 0x4C524603 |

Each revision's routed netlist is proved equal to its own patched RTL, by sign-off's
`equiv` (against the resynthesized RTL) and `rtl` checks and by the project's
equivalence check (`make eco1-checked`, `make eco2-checked`). The run record
runs/r17_release.rst gives the slack before and after on the paths that each revision
touches.

## What is closed and what is open

Closed: the full RTL of every unit at full size, frozen at commit 71c897e (see the
specification, RTL freeze), the reference model and its generated cases, the
self-checking testbench of 11 runs (12 on each revision), constraints by mode,
synthesis, floorplan, macro and pin placement, power grid, scan stitching, the
designed `clk` trunk and the clock trees below it, routing, routed repair, the GDS
merge, both revisions as scripted changes on the routed base, every hand-off view
with its checks, the kit's extra DRC rules on all three layouts, and the proof that
revision 1's `state_ready` term is dead logic (`make prove-eco1-held`, shown failing
on a bad copy with `make test-prove-eco1-held`). CI's test command took 13.1
minutes in the last trial on a clean clone with an empty HOME (commit ef43140, beside a release run),
against the aim of 30.

Open, and written down:

- The grid has Metal5 straps over the upright macros only, not across the whole core
  as the floorplan plan first drew them, because they blocked the rails' via stacks
  to TopMetal1. The drop is 0.31%, a tenth of the budget (specification, Power grid).
- The kit's extra DRC rules are left out of the whole and release runs, as a release
  leaves them out above 10,000 cells, because they take about an hour on this die.
  They run apart (`make drc-extra`). The density rules and metal fill were not run;
  they are the chip's (integration notes).
- The `clk` tree waits for its longest branch, the median network's clock gate with
  2,048 registers: its mean insertion is 1.84 ns at the slow corner against 1.78 ns
  in release 1.0, and its clock power 27.3 mW against 22.7 mW. A shorter tree needs
  the gate split, an RTL change that the freeze rules out (design review, T4).
- The flow's extraction reads the clock within 0.004 ns of sign-off's skew, but its
  worst hold path at the fast corner up to 0.004 ns better than sign-off (specification,
  Scan and clock trees). The hand-off parasitics and timing models come from it, and
  time the worst internal setup path about 0.1 ns worse than sign-off's.
- Five surviving mutants stay, with their reasons in the design review (Reading of
  the landed design): four rest on an argument and identical port traces, and one
  (a synchronizer stage without reset) changes a message's arrival by one `hclk`
  cycle, which the specification does not bound from below.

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
another, and the proof that revision 1's `state_ready` term is dead logic. `make
release` is the same with `--release` on each run. Sign-off writes runs/signoff.csv
only in a run without `--release`, so a release after a layout change renews it first
with `make signoff SIGNOFF_FLAGS=--record` and then runs `--release` on the same
build. `make drc-extra` runs sign-off's `drc` check alone with the kit's extra DRC
rules on the base and each revision, each in a run of its own (about an hour each,
one core, 10 GB). `make views`
builds the hand-off views of all three under build/views/NAME: GDS, LEF abstract,
Liberty models and SPEF at the slow, typical and fast corners, the routed netlist and
the stand-alone SDC of both modes. `make signoff` and `make release` build every one
of them before they check them. `make eco1` or `make eco2` builds one revision's
layout. Every stage saves its database, and reruns only when the content of its
inputs changes.

Tools that the project needs: the `signoff` command (the project's sign-off), Python
3 with NumPy, Verilator, OpenROAD, OpenSTA, KLayout, Tcl, SymbiYosys with Yosys
(`read_slang`) and Yices for revision 1's proof, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with their
versions and the steps they run.
