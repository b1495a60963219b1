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

![routed layout of release 1.3's base, run r22](runs/img/r22_routed.png)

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
outline and draws 201.8 mW on the workload against release 1.2's 233.5 mW, and both
revisions were built again on it as metal-only changes (runs r21 and r22). On the
working tree's build, the whole sign-off runs with `--record` gave:

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL liger_rfi_eco2 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Revision 2's only miss is its frozen check: one base net that it draws again, the
scan output of the spare flop that it takes, had a Metal4 jog in the base, so its
Via3 and Metal4 masks change (signoff/pending; design review, E5). The flow now
keeps the spare flops' scan outputs on Metal2 and Metal3, which cleared that check
in a probe on a copy of the build (runs/r22_revisions.rst); the base has not been
signed off with it.

The release runs from a clean checkout have not been made yet, revision 2 misses its
frozen check, and the starting utilization misses the requirements' 58% in the
frozen outline; signoff/pending lists these with the surviving mutants, so release
1.3 is **not signed off** and not yet released.
Release 1.2 stays the released and signed-off design.

Release 1.2 is commit 4fc42c1 (the r20 build is of commit 5897924; the later
commits add its records and documents). Its base carries spare cells in pools beside
the logic that the revisions change and in islands over the rest of the logic
(specification, Spare cells), and 1,500 pF of decap placed before detailed routing
(specification, Decoupling capacitance). Both revisions are metal-only changes made
of those spares: no cell of the base is added, removed, resized or moved. Revision 2
needs new masks of Metal1 to Metal3 and Via1 to Via2 only; revision 1 also needs
Metal4 and Via3, because Metal2 and Metal3 are full at the flag compare (runs r19
and r20). From a clean checkout, `make signoff` with `--record` built the base and
both revisions to GDS, ran the project's own checks on all three and the whole
sign-off run on each, and the release runs followed on the same build (run r20):

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending was then empty, so release 1.2's base and both revisions are
**signed off** at their targets. Release 1.1 is commit ef43140 (run r17), release 1.0 commit 979c41f
(run r15).

## Targets and results

Figures from the whole sign-off run of release 1.3's base (run r22) and the release
runs of release 1.2 (run r20), at the slow corner for setup
and the fast corner for hold, on sign-off's own extraction; release 1.1's base (r17)
for comparison.

| target | specification | base, release 1.3 (r22) | base, release 1.2 (r20) | revision 1 (r20) | revision 2 (r20) | base, release 1.1 (r17) |
| --- | --- | --- | --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns at the slow corner, 5% derates, 240 ps setup uncertainty | setup slack +0.390 ns | setup slack +0.530 ns | +0.172 ns | +0.530 ns | +0.581 ns |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | met | met | met | met | met |
| hold | slow, typical and fast corners, 50 ps uncertainty | +0.057 ns | +0.105 ns | +0.105 ns | +0.105 ns | +0.094 ns |
| modes | `func`, and `shift` at 25 MHz | met at every corner | met at every corner | met | met | met |
| throughput | one frame per 512 cycles | 512 cycles | 512 cycles | 512 | 512 | 512 |
| latency | constant, at most 4,096 cycles | 2559 cycles, spread 0 | 2559 cycles, spread 0 | 2559, spread 0 | 2559, spread 0 | 2559, spread 0 |
| outline | at most 4,817,000 um2 (the locked 2,688 x 1,792 um) | 4,816,143 um2, the same outline; 59.7% starting utilization against 58% (open) | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 |
| size | about 87,000 placed cells of the function at `DATAPATH_WIDTH` 16, the design's own count (specification, Size; the first plan's 110,000 is more than the widest accepted datapath gives) | 98,864 function cells, 1,974 spare cells with 656 ties of their own, 38,334 decap cells; 101,494 placed cells as sign-off counts them | 87,672 function cells, 1,764 spare cells with 594 ties of their own, 47,314 decap cells; 90,030 placed cells as sign-off counts them (decap aside), 67.2% utilization | the base's cells, 0 added | the base's cells, 0 added | 87,617 placed cells, no spares or decap |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | held | held | held | held | held |
| static IR drop | 3% per rail, fed where the chip's straps cross every 200 um | 0.29% (3.49 mV) | 0.30% (3.65 mV) | 0.30% | 0.30% | 0.31% |
| power | at most 210 mW on the workload, typical corner (release 1.3's goal) | **201.8 mW**: flops 62.4, SRAMs 83.0, clock tree 21.9 (sign-off's clock figure 22.3), logic 22.3, other buffers 11.7 mW | 233.5 mW: flops 89.5, SRAMs 83.0, clock tree 28.2 (clock figure 28.3), logic 21.4, other buffers 11.3 mW | 233.6 mW, clock tree 28.3 mW | 233.5 mW, clock tree 28.3 mW | 231.9 mW, clock tree 27.3 mW |
| DRC, LVS, antennas | clean | clean, decap included | clean, decap included (M1.b) | clean | clean | clean |
| DRC with the kit's extra rules | clean | clean (862 rules) | not run on release 1.2 | not run | not run | clean (862 rules) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% |
| coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% |
| clock skew | 0.15 ns over the `clk` registers at the slow corner (sign-off's `clock_skew_ns`); the layout check holds the same on the flow's extraction | 0.132 ns (layout check 0.126 ns) | 0.091 ns (layout check 0.093 ns) | 0.091 ns, the base's tree | 0.091 ns, the base's tree | 0.128 ns |
| SRAM clock lead | 0.4 ns within 0.075 ns ahead of the register mean, slow corner | 0.369 ns | 0.379 ns | the base's tree, frozen | the base's tree, frozen | 0.389 ns |
| cells added, removed, resized, moved | 0 for a metal-only revision | | | 0, 0, 0, 0 | 0, 0, 0, 0 | |

## Revisions and their disturbance

Sign-off's `frozen` check compares each revision's routed layout with its base's
routed DEF (release 1.3's for r22): ports, pins, pin order, outline, clock tree and the base
layers (every cell, fill and decap included, in the same place) are unchanged, no
cell is added, removed, resized or moved, and the wires and vias of the layers that
each revision holds are unchanged. Each revision's script (flow/revision_metal.tcl)
maps its change, synthesized onto the spare kinds, onto the nearest free spares and
routes the changed nets with every other net held (runs/r19_metal_only.rst).

| figure | revision 1 (r22) | revision 2 (r22) | revision 1 (r20) | revision 2 (r20) |
| --- | --- | --- | --- | --- |
| masks that differ from the base | Metal1 to Metal4, Via1 to Via3 (goal: Metal1 to Metal3, Via1 to Via2) | Metal1 to Metal4, Via1 to Via3 as built, by one net's Via3 and Metal4 jog (goal: Metal1 to Metal3, Via1 to Via2; sign-off's frozen check fails) | Metal1 to Metal4, Via1 to Via3 (goal: Metal1 to Metal3, Via1 to Via2) | Metal1 to Metal3, Via1 to Via2 |
| layers held (`[frozen] layers`) | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spare cells used | 118: 85 gates, the flop, 7 `buf_2` and 25 `buf_8` (the tap among them) | 72: 49 gates, 2 flops, 11 `buf_2`, 10 `buf_8` | 101: 85 gates, the flop, 10 `buf_2` and 5 `buf_8` (the tap among them) | 73: 49 gates, 2 flops, 12 `buf_2`, 10 `buf_8` |
| nets rerouted | 226 (sign-off) | 148 (sign-off) | 195, of which 175 also changed on Via3 and Metal4 | 151, none above Metal3 |
| new registers | `u_flagger.state_word[15]` on spare flop `spare_flag_compare_245_sdfrbpq_1` | `u_regs.status[3]`, `u_regs.irq_enable[3]` on spare flops `spare_register_file_136` and `_138` | `u_flagger.state_word[15]` on spare flop `spare_flag_compare_189_sdfrbpq_1` (its leaf and chain) | `u_regs.status[3]`, `u_regs.irq_enable[3]` on spare flops `spare_register_file_138` and `_135` (the register gate's leaf, chain 7) |
| bit 15 of the flag-state memory | the base's spare `buf_8` beside the memory (the tap) |  | the base's spare `buf_8` beside the memory (the tap), and a spare `buf_8` halfway on the wire | |
| setup slack at the endpoints it touches, base and after (flow, slow corner) | `state_write_data` +1.97, +0.07 ns; `cleaned_re` +2.63, +0.83 ns; `cleaned_im` +2.59, +0.78 ns; `flag_q` +2.80, +1.11 ns; `hrdata[0]` +7.06, +6.58 ns; sign-off's worst +0.068 ns | `hrdata[1]` +7.10, +5.05 ns; `hrdata[3]` +7.10, +5.81 ns; `irq` +8.83, +8.57 ns | `state_write_data` +1.08, +0.07 ns; `cleaned_re` +2.33, +1.40 ns; `cleaned_im` +2.03, +1.10 ns; `flag_q` +2.62, +1.69 ns; `hrdata[0]` +7.25, +6.51 ns | `status` +8.25, +8.24 ns; `irq_enable` +8.40, +8.38 ns; `hrdata[1]` +7.34, +5.70 ns; `hrdata[3]` +7.64, +5.83 ns; `irq` +8.71, +8.41 ns |
| ID register | 0x4C524602 | 0x4C524603 | 0x4C524602 | 0x4C524603 |

Each revision's routed netlist is proved equal to its own patched RTL, by sign-off's
`equiv` (against the resynthesized RTL) and `rtl` checks and by the project's
equivalence check (`make eco1-checked`, `make eco2-checked`), which names each new
register's spare flop after the register in its copy of the netlist.

## What is closed and what is open

Closed: the full RTL of every unit at full size, frozen at commit 71c897e (see the
specification, RTL freeze), the reference model and its generated cases, the
self-checking testbench of 11 runs (12 on each revision), constraints by mode,
synthesis, floorplan, macro and pin placement, power grid, spare cells, scan
stitching, the designed `clk` trunk and the clock trees below it, routing with decap
placed ahead of detailed routing, routed repair, the GDS merge, both revisions as
metal-only changes on the base's spares, every hand-off view with its checks, and
the proof that revision 1's `state_ready` term is dead logic (`make
prove-eco1-held`, shown failing on a bad copy with `make test-prove-eco1-held`).
The project's layout check counts the spares by kind and group and checks their
tied inputs, clock leaves, chains and reach (scripts/check_spares.tcl), and fails on
a broken copy of the layout (tests/cases/spares_bad). CI's test command took
12.2 minutes in the last trial on a clean clone with an empty HOME (commit b92332d),
against the aim of 30.

Open, and written down:

- Release 1.3 has not been built from a clean checkout, and its release runs
  (`--release`) have not been made: the figures above come from the working tree's
  build (run r22).
- Revision 1 meets setup on release 1.3's base only because the base's setup repair
  holds its flag registers to 1.6 ns more uncertainty than the constraints give
  (specification, Revisions); it still needs Metal4 and Via3, and an attempt from
  the base's side at the Metal1 to Metal3 goal failed in its held route (r22).
- Six mutants survive the locked testbench (three of 30, and three of 20 in
  control), above the bars; signoff/pending lists each, since the testbench can't
  change in release 1.3.
- Release 1.3's base starts at 59.7% utilization in the outline fixed at RTL freeze,
  against the requirements' 58%, since its circular delay lines add 78,000 um2 of
  cells (specification, Floorplan). The floorplan and layout checks list it as open.
- The word gates of the delay lines have branches of 0.6 to 0.9 ns, so the tree's
  insertion delay rose from 1.81 to 2.12 ns and its skew from 0.091 to 0.132 ns
  (sign-off, r22); the flow's layout check reads that skew 0.006 ns kinder.

- Revision 1 needs the masks of Metal1 to Metal4 and Via1 to Via3, against the goal
  of Metal1 to Metal3 and Via1 to Via2. Held to Metal2 and Metal3, its nets took
  detours through the full rows at the flag compare and missed setup by 1.22 ns
  (run r19, attempt 4), so it also routes on Metal4, and its configuration holds
  Via4 to TopMetal1 only. Revision 2 meets the goal.
- A later change meets the mask goal only where the base nets that it rewires run on
  Metal2 and Metal3: the base keeps the spares' tie nets and the two revisions' nets
  there, and the router draws a changed net again whole (design review, E5). No
  remedy exists for an antenna fault on a metal-only change (E6).
- The decap amount rests on the block's own budget for the dynamic drop, a tenth of
  the supply at the clock edge; no check measures the dynamic drop (E13).
- The kit's extra DRC rules ran clean on release 1.3's base (r22, 862 rules, 52
  minutes, `make drc-extra-base`), and on release 1.1's three layouts (r17). They
  were not run on release 1.3's revisions: three runs started side by side ran out
  of memory (each takes six KLayout processes of about 4 GB) and were stopped.
- The grid has Metal5 straps over the upright macros only, not across the whole core
  as the floorplan plan first drew them, because they blocked the rails' via stacks
  to TopMetal1. The drop is 0.31%, a tenth of the budget (specification, Power grid).
- The kit's extra DRC rules are left out of the whole and release runs, as a release
  leaves them out above 10,000 cells, because they take about an hour on this die.
  They run apart (`make drc-extra`). The density rules and metal fill were not run;
  they are the chip's (integration notes).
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
(`read_slang`) and Yices for revision 1's proof, ngspice for the decap cells'
capacitance (scripts/decap_capacitance.py, whose figures flow/decap.tcl holds), and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names, with their
versions and the steps they run.
