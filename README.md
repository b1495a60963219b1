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

![routed layout of release 1.3's base, run r23](runs/img/r23_routed.png)

The base and its two functional revisions are delivered side by side in the same
outline. Revision 1 (flag hysteresis, `eco1`) keeps a bin flagged while it stays
within 3 dB below the flag bound, and revision 2 (flag-count alarm, `eco2`) adds a
sticky STATUS bit for a frame that flags more than 64 bins. Each revision is a patch
of the base's sources in eco/NAME/ and a scripted change on the base's routed
database, and each waits for its own approval, which can come after the base's masks
are made.

Release 1.3 cuts the block's power to meet the goal of at most 210 mW an instance
(specification, Power). The FFTs' delay lines of depth 32, 16 and 8 are circular
buffers of words with a clock gate each (RTL frozen again at commit a188a0f), and
the clock tree is built of smaller cells. The base was laid out again in the same
outline and draws 201.9 mW on the workload against release 1.2's 233.5 mW, and both
revisions were built again on it as metal-only changes (runs r21 to r23).

Release 1.3 is commit b94a82f; the later commits add its records and documents.
From a clean checkout of it, make built the base and both revisions to GDS and ran
the project's own checks on all three; the whole sign-off runs with `--record`
followed, one at a time, with the command lines of `make signoff
SIGNOFF_FLAGS=--record`, and renewed runs/signoff.csv (run r23):

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs (`--release`) on the same build gave:

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending holds only the project's own rows, which sign-off does not judge:
the starting utilization, which the floorplan and layout checks report as open
(59.7% in the locked outline against the requirements' 58%), and the six mutants that
survive the locked testbench. Release 1.3's base and both revisions are therefore
**signed off** by sign-off at every target it judges, and released with the
starting utilization open (What is closed and what is open).
Release 1.2 is commit 4fc42c1 (run r20), release 1.1 commit ef43140 (run r17) and
release 1.0 commit 979c41f (run r15).

## Targets and results

Figures from the whole sign-off runs of release 1.3 (run r23) and release 1.2's
base (run r20), at the slow corner for setup and the fast corner for hold, on
sign-off's own extraction; release 1.1's base (r17) for comparison.

| target | specification | base, release 1.3 (r23) | revision 1 (r23) | revision 2 (r23) | base, release 1.2 (r20) | base, release 1.1 (r17) |
| --- | --- | --- | --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns at the slow corner, 5% derates, 240 ps setup uncertainty | setup slack +0.377 ns | +0.073 ns | +0.377 ns | +0.530 ns | +0.581 ns |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | met | met | met | met | met |
| hold | slow, typical and fast corners, 50 ps uncertainty | +0.015 ns | +0.015 ns | +0.015 ns | +0.105 ns | +0.094 ns |
| modes | `func`, and `shift` at 25 MHz | met at every corner | met | met | met at every corner | met |
| throughput | one frame per 512 cycles | 512 cycles | 512 | 512 | 512 cycles | 512 |
| latency | constant, at most 4,096 cycles | 2559 cycles, spread 0 | 2559, spread 0 | 2559, spread 0 | 2559 cycles, spread 0 | 2559, spread 0 |
| outline | at most 4,817,000 um2 (the locked 2,688 x 1,792 um) | 4,816,143 um2, the same outline; 59.7% starting utilization against 58% (open) | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 |
| size | about 87,000 placed cells of the function at `DATAPATH_WIDTH` 16, the design's own count (specification, Size; the first plan's 110,000 is more than the widest accepted datapath gives) | 98,792 function cells, 1,974 spare cells with 656 ties of their own, 38,334 decap cells; 101,422 placed cells as sign-off counts them | the base's cells, 0 added | the base's cells, 0 added | 87,672 function cells, 1,764 spare cells with 594 ties of their own, 47,314 decap cells; 90,030 placed cells as sign-off counts them (decap aside), 67.2% utilization | 87,617 placed cells, no spares or decap |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | held | held | held | held | held |
| static IR drop | 3% per rail, fed where the chip's straps cross every 200 um | 0.29% (3.52 mV) | 0.29% | 0.29% | 0.30% (3.65 mV) | 0.31% |
| power | at most 210 mW on the workload, typical corner (release 1.3's goal) | **201.9 mW**: flops 62.4, SRAMs 83.0, clock tree 22.0 (sign-off's clock figure 22.3), logic 22.3, other buffers 11.8 mW | 201.9 mW, clock figure 22.3 mW | 201.9 mW | 233.5 mW: flops 89.5, SRAMs 83.0, clock tree 28.2 (clock figure 28.3), logic 21.4, other buffers 11.3 mW | 231.9 mW, clock tree 27.3 mW |
| DRC, LVS, antennas | clean | clean, decap included | clean | clean | clean, decap included (M1.b) | clean |
| DRC with the kit's extra rules | clean | clean (862 rules) | clean (862 rules) | clean (862 rules) | not run on release 1.2 | clean (862 rules) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% |
| coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% |
| clock skew | 0.15 ns over the `clk` registers at the slow corner (sign-off's `clock_skew_ns`, a goal of the configurations from commit 84bf5d2, after r23's runs); the layout check holds the same on the flow's extraction | 0.131 ns (layout check 0.112 ns) | 0.127 ns, the base's tree | 0.131 ns, the base's tree | 0.091 ns (layout check 0.093 ns) | 0.128 ns |
| SRAM clock lead | 0.4 ns within 0.075 ns ahead of the register mean, slow corner | 0.373 ns | the base's tree, frozen | the base's tree, frozen | 0.379 ns | 0.389 ns |
| cells added, removed, resized, moved | 0 for a metal-only revision | | 0, 0, 0, 0 | 0, 0, 0, 0 | | |

## Revisions and their disturbance

Sign-off's `frozen` check compares each revision's routed layout with its base's
routed DEF (release 1.3's for r23): ports, pins, pin order, outline, clock tree and the base
layers (every cell, fill and decap included, in the same place) are unchanged, no
cell is added, removed, resized or moved, and the wires and vias of the layers that
each revision holds are unchanged. Each revision's script (flow/revision_metal.tcl)
maps its change, synthesized onto the spare kinds, onto the nearest free spares and
routes the changed nets with every other net held (runs/r19_metal_only.rst).

| figure | revision 1 (r23) | revision 2 (r23) | revision 1 (r20) | revision 2 (r20) |
| --- | --- | --- | --- | --- |
| masks that differ from the base | Metal1 to Metal4, Via1 to Via3 (goal: Metal1 to Metal3, Via1 to Via2) | Metal1 to Metal3, Via1 to Via2 (the goal) | Metal1 to Metal4, Via1 to Via3 (goal: Metal1 to Metal3, Via1 to Via2) | Metal1 to Metal3, Via1 to Via2 |
| layers held (`[frozen] layers`) | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spare cells used | 116: 85 gates, the flop, 9 `buf_2` and 21 `buf_8` (the tap among them) | 70: 49 gates, 2 flops, 10 `buf_2`, 9 `buf_8` | 101: 85 gates, the flop, 10 `buf_2` and 5 `buf_8` (the tap among them) | 73: 49 gates, 2 flops, 12 `buf_2`, 10 `buf_8` |
| nets rerouted | 223 (sign-off) | 146 (sign-off) | 195, of which 175 also changed on Via3 and Metal4 | 151, none above Metal3 |
| new registers | `u_flagger.state_word[15]` on spare flop `spare_flag_compare_245_sdfrbpq_1` | `u_regs.status[3]`, `u_regs.irq_enable[3]` on spare flops `spare_register_file_136` and `_138` | `u_flagger.state_word[15]` on spare flop `spare_flag_compare_189_sdfrbpq_1` (its leaf and chain) | `u_regs.status[3]`, `u_regs.irq_enable[3]` on spare flops `spare_register_file_138` and `_135` (the register gate's leaf, chain 7) |
| bit 15 of the flag-state memory | the base's spare `buf_8` beside the memory (the tap) |  | the base's spare `buf_8` beside the memory (the tap), and a spare `buf_8` halfway on the wire | |
| setup slack at the endpoints it touches, base and after (flow, slow corner) | `state_write_data` +1.96, +0.09 ns; `cleaned_re` +2.68, +0.88 ns; `cleaned_im` +2.70, +0.88 ns; `flag_q` +2.91, +1.21 ns; `hrdata[0]` +7.08, +6.61 ns; sign-off's worst +0.073 ns | `hrdata[1]` +7.09, +5.96 ns; `hrdata[3]` +7.09, +6.21 ns; `irq` +8.81, +8.49 ns; `status` +8.20, +8.19 ns; `irq_enable` +8.42, +8.41 ns | `state_write_data` +1.08, +0.07 ns; `cleaned_re` +2.33, +1.40 ns; `cleaned_im` +2.03, +1.10 ns; `flag_q` +2.62, +1.69 ns; `hrdata[0]` +7.25, +6.51 ns | `status` +8.25, +8.24 ns; `irq_enable` +8.40, +8.38 ns; `hrdata[1]` +7.34, +5.70 ns; `hrdata[3]` +7.64, +5.83 ns; `irq` +8.71, +8.41 ns |
| ID register | 0x4C524602 | 0x4C524603 | 0x4C524602 | 0x4C524603 |

Each revision's routed netlist is proved equal to its own patched RTL, by sign-off's
`equiv` (against the resynthesized RTL) and `rtl` checks and by the project's
equivalence check (`make eco1-checked`, `make eco2-checked`), which names each new
register's spare flop after the register in its copy of the netlist.

## What is closed and what is open

Closed: the full RTL of every unit at full size, frozen again for release 1.3 at
commit a188a0f (see the specification, RTL freeze), the reference model and its
generated cases, the self-checking testbench of 11 runs (12 on each revision), a
unit test of the circular delay line that fails on five broken copies, constraints
by mode, synthesis, floorplan, macro and pin placement, power grid, spare cells,
scan stitching, the designed `clk` trunk and the clock trees below it, routing with
decap placed ahead of detailed routing, routed repair, the GDS merge, both revisions
as metal-only changes on the base's spares, every hand-off view with its checks, and
the proof that revision 1's `state_ready` term is dead logic (`make
prove-eco1-held`, shown failing on a bad copy with `make test-prove-eco1-held`).
The project's layout check counts the spares by kind and group and checks their
tied inputs, `dont_touch`, clock leaves, chains and reach (scripts/check_spares.tcl),
and fails on a broken copy of the layout (tests/cases/spares_bad). CI's test command
took 17.3 minutes in the last trial on a clean clone with an empty HOME (commit
6a9e0e1, beside a release run), and 14.2 minutes on commit 1a99221 beside a run of
the extra DRC rules, against the aim of 30.

Open, and written down:

- Release 1.3's base starts at 59.7% utilization in the outline fixed at RTL freeze,
  against the requirements' 58%, since its circular delay lines add 78,000 um2 of
  cells (specification, Floorplan; design review, P1). The locked outline and the
  58% cannot both hold for this RTL; the floorplan and layout checks list the miss
  as open (signoff/pending).
- Six mutants survive the locked testbench (three of 30, and three of 20 in
  control), above the bars; signoff/pending lists each, since the testbench can't
  change in release 1.3.
- Hold at the fast corner is met by +0.015 ns on sign-off's extraction (r23),
  against +0.105 ns in release 1.2, on one path: `u_flagger.state_write_addr[6]`
  into the flag-state SRAM's `A_ADDR[6]`; the next is +0.061 ns. The routed repair
  asks for 0.05 ns of margin on the flow's extraction and left that path at +0.019
  ns there; why it stopped short was not found.
- Revision 1 meets setup on release 1.3's base only because the base's setup repair
  holds its flag registers to 1.6 ns more uncertainty than the constraints give
  (specification, Revisions); it still needs Metal4 and Via3, and an attempt from
  the base's side at the Metal1 to Metal3 goal failed in its held route (r22).
- The word gates of the delay lines have branches of 0.6 to 0.9 ns, so the tree's
  insertion delay rose from 1.81 to 2.12 ns and its skew from 0.091 to 0.131 ns
  (sign-off, r23). No designed bound holds the skew of stacked trees below 0.15 ns
  (design review, P3): the layout check and the release build measure it.
- Revision 1 needs the masks of Metal1 to Metal4 and Via1 to Via3, against the goal
  of Metal1 to Metal3 and Via1 to Via2. Held to Metal2 and Metal3, its nets took
  detours through the full rows at the flag compare and missed setup by 1.22 ns
  (run r19, attempt 4), so it also routes on Metal4, and its configuration holds
  Via4 to TopMetal1 only. Revision 2 meets the goal.
- A later change meets the mask goal only where the base nets that it rewires run on
  Metal2 and Metal3: the base keeps the spares' tie nets, the spare flops' scan
  outputs and the two revisions' nets there, and the router draws a changed net
  again whole (design review, E5). No remedy exists for an antenna fault on a
  metal-only change (E6).
- The decap amount rests on the block's own budget for the dynamic drop, a tenth of
  the supply at the clock edge, and leaves out the flops' own clock pins; no check
  measures the dynamic drop (design review, E13 and P6).
- The kit's extra DRC rules ran clean on all three layouts of release 1.3 (r23,
  862 rules, `make drc-extra`'s runs started by hand on the release build, about an
  hour each on 3 or 4 cores); they are left out of the whole and release runs, as a
  release leaves them out above 10,000 cells. The density rules and metal fill were
  not run; they are the chip's (integration notes).
- The grid has Metal5 straps over the upright macros only, not across the whole core
  as the floorplan plan first drew them, because they blocked the rails' via stacks
  to TopMetal1. The drop is 0.29%, a tenth of the budget (specification, Power grid).
- The flow's extraction reads the `clk` skew 0.019 ns kinder than sign-off's (0.112
  against 0.131 ns, r23), and the layout check that reads it holds 0.15 ns; its worst
  hold path at the fast corner reads up to 0.005 ns better than sign-off (specification,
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
with `make -j 3 signoff SIGNOFF_FLAGS=--record` and then `make release` on the same
build, which runs only the three whole sign-off runs, since the checks have passed on
that build; `make signoff-checks` runs the checks alone, without the sign-off runs.
`make drc-extra` runs sign-off's `drc` check alone with the kit's extra DRC
rules on the base and each revision, each in a run of its own (about an hour each
on 3 or 4 cores and up to 10 GB in r23, or 54 minutes and about 15 GB with every
core). `make views`
builds the hand-off views of all three under build/views/NAME: GDS, LEF abstract,
Liberty models and SPEF at the slow, typical and fast corners, the routed netlist and
the stand-alone SDC of both modes. `make signoff` and `make release` build every one
of them before they check them. `make eco1` or `make eco2` builds one revision's
layout. Every stage saves its database, and reruns only when the content of its
inputs changes. So does each of the project's checks, the runs on bad inputs
included: NAME.stamp beside its logs holds its recipe and the sums of its inputs, and
NAME.pass, a copy of it, is written only when the check passed, so a check runs once
per build, a file touched but unchanged starts nothing, and a failed check leaves no
pass stamp and runs again. `make -n` brings the stamps up to date and lists only the
steps whose inputs' content changed. Two makes at once never share a stamp's
temporary file.

Tools that the project needs: the `signoff` command (the project's sign-off), Python
3 with NumPy, Verilator, OpenROAD, OpenSTA, KLayout, Tcl, SymbiYosys with Yosys
(`read_slang`) and Yices for revision 1's proof, ngspice for the decap cells'
capacitance (scripts/decap_capacitance.py, whose figures flow/decap.tcl holds), and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with their
versions and the steps they run.
