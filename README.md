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

![routed layout of release 1.5's base, run r26](runs/img/r26_routed.png)

The base and its two functional revisions are delivered side by side in the same
outline. Revision 1 (flag hysteresis, `eco1`) keeps a bin flagged while it stays
within 3 dB below the flag bound, and revision 2 (flag-count alarm, `eco2`) adds a
sticky STATUS bit for a frame that flags more than 64 bins. Each revision is a patch
of the base's sources in eco/NAME/ and a scripted change on the base's routed
database, and each waits for its own approval, which can come after the base's masks
are made.

Release 1.5 mends two faults of the register interface and lays the base out again in
the outline locked at RTL freeze (run r26). A PROBE result was accepted on its bin
alone, so a word captured for an earlier request of the same bin could answer a new
one: across `hresetn`, across a rewrite of PROBE, or after a THRESHOLD snapshot had
armed an answered request again. Each request now carries a 2-bit tag from the first
snapshot that carries it, the `clk` side drops what it captured for any other
request, and the registers accept only the tag of the latest request sent since
`hresetn` (specification, Probe). The release of `hresetn` at the flop that keeps
`hreadyout` high before the first `hclk` edge was timed against no clock: it is now
an AHB-Lite input of 10 ns, with recovery and removal checked at every flop that
`hresetn` clears (specification, Clocks, resets and modes). The RTL is frozen again
at commit 5727555 with 19 flops more, and the block starts at 57.63% utilization. The
routed repair now trims the words of the delay lines' clock gate groups on the routed
wires, which took the `clk` skew from 0.185 to 0.142 ns on the flow's extraction
(specification, Scan and clock trees). Release 1.4 took cell area back out (57.58%,
run r25) and release 1.3 cut the power below the goal of 210 mW.

Release 1.5's build is commit 2f09c8a (the RTL, constraints and flow of
5727555 to 60ea309, and the sign-off configuration's port entry for `hresetn`);
later commits add records and documents. On one build of it, `make -j 3 signoff
SIGNOFF_FLAGS=--record` built the base and both revisions to GDS and ran the
project's checks on all three once (layout, clock and spare checks, scan shift
through 8 chains, reset from X, equivalence with their own RTL, hand-off views with
the reset release check, revision 1's proof, each with its bad case). Its first
whole run, the base's, failed only `sdc`, since no port entry gave `hresetn` its new
input budget. With that entry the three whole runs were made again with `--record`
on the same build, one at a time (`signoff run signoff/liger_rfi.toml --record` and
`make revisions-signoff SIGNOFF_FLAGS=--record`, run r26), which renewed
runs/signoff.csv:

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.5's base and both revisions are therefore **signed off** by sign-off at every target that it judges; the release runs (`--release`) were not made on this build. Release 1.4 is commit 1837827 (run r25), release 1.3 commit b94a82f
(run r23), release 1.2 commit 4fc42c1 (run r20), release 1.1 commit ef43140 (run r17)
and release 1.0 commit 979c41f (run r15).

## Targets and results

Figures from the whole sign-off runs of release 1.5 (run r26) and release 1.4's base
(run r25), at the slow corner for setup and the fast corner for hold, on sign-off's
own extraction. Placed cells and area come from scripts/gen_size_table.py on the
routed DEF, and power by class from sign-off's figures.

| target | specification | base, release 1.5 (r26) | revision 1 (r26) | revision 2 (r26) | base, release 1.4 (r25) |
| --- | --- | --- | --- | --- | --- |
| sample clock `clk` | 8.0 ns at the slow corner, 5% derates, 240 ps setup uncertainty | setup slack +0.387 ns | +0.387 ns | +0.387 ns | +0.614 ns |
| fabric clock `hclk` | 20.0 ns, 600 ps setup uncertainty | met | met | met | met |
| hold | slow, typical and fast corners, 50 ps uncertainty | +0.099 ns | +0.099 ns | +0.099 ns | +0.089 ns |
| modes | `func`, and `shift` at 25 MHz | met at every corner | met | met | met at every corner |
| release of `hresetn` | an AHB-Lite input of 10 ns (specification, Clocks, resets and modes) | recovery +8.68 ns and removal +0.44 ns at `u_regs.bus_awake`, slow corner (hand-off constraints' check; removal +0.16 ns at the fast corner) | the base's | the base's | not timed |
| throughput | one frame per 512 cycles | 512 cycles | 512 | 512 | 512 cycles |
| latency | constant, at most 4,096 cycles | 2559 cycles, spread 0 | 2559, spread 0 | 2559, spread 0 | 2559 cycles, spread 0 |
| outline | at most 4,817,000 um2 (the locked 2,688 x 1,792 um) | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 | 4,816,143 um2 |
| starting utilization | at most 58% (cells from synthesis, their scan increase and the macros over the core) | **57.63%**: 1,158,859 + 147,620 + 1,398,677 um2 over 4,694,041 um2 | the base's | the base's | 57.58%: 1,156,588 + 147,344 + 1,398,677 um2 |
| placed area | (specification, Area) | function cells 1,488,167, spares with ties 34,764, decap 456,870; 1,979,801 um2 | the base's, 0 cells added | the base's, 0 cells added | function cells 1,483,932, spares with ties 34,764, decap 456,962; 1,975,658 um2 |
| size | about 87,000 placed cells of the function at `DATAPATH_WIDTH` 16, the design's own count (specification, Size) | 96,098 function cells, 2,003 spare cells with 666 ties, 38,814 decap cells; 98,767 placed cells as sign-off counts them | the base's | the base's | 96,266 function cells, 2,003 spare cells with 666 ties, 38,868 decap cells; 98,935 placed |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | held | held | held | held |
| static IR drop | 3% per rail, fed where the chip's straps cross every 200 um | 0.28% (3.31 mV) | 0.28% | 0.28% | 0.29% (3.51 mV) |
| power | at most 210 mW on the workload, typical corner | **191.5 mW**: flops 52.1, SRAMs 83.0, clock tree 20.7, other logic and buffers 35.7 mW | 191.6 mW, clock tree 20.8 mW | 191.5 mW, clock tree 20.8 mW | 191.1 mW: flops 52.0, SRAMs 83.0, clock tree 19.9 (clock figure 20.2), logic 23.0, other buffers 12.9, gates and ties 0.4 mW |
| DRC, LVS, antennas | clean | clean, decap included | clean | clean | clean, decap included |
| DRC with the kit's extra rules | clean | clean (862 rules, r26) | not run on r26 | not run on r26 | clean (862 rules) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% | 90.0%, 85% |
| coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% | 99.9%, 99.9% |
| clock skew | 0.15 ns over the `clk` registers at the slow corner (sign-off's `clock_skew_ns`, a goal of the configurations); the layout check holds the same on the flow's extraction | 0.142 ns (layout check 0.136 ns) | 0.142 ns, the base's tree | 0.142 ns, the base's tree | 0.106 ns (layout check 0.109 ns) |
| SRAM clock lead | 0.4 ns within 0.075 ns ahead of the register mean, slow corner | 0.382 ns | the base's tree, frozen | the base's tree, frozen | 0.378 ns |
| cells added, removed, resized, moved | 0 for a metal-only revision | | 0, 0, 0, 0 | 0, 0, 0, 0 | |

## Revisions and their disturbance

Sign-off's `frozen` check compares each revision's routed layout with its base's
routed DEF (release 1.5's for r26): ports, pins, pin order, outline, clock tree and
the base layers (every cell, fill and decap included, in the same place) are
unchanged, no cell is added, removed, resized or moved, and the wires and vias of the
layers that each revision holds are unchanged. Each revision's script
(flow/revision_metal.tcl) maps its change, synthesized onto the spare kinds, onto the
nearest free spares and routes the changed nets with every other net held
(runs/r19_metal_only.rst).

| figure | revision 1 (r26) | revision 2 (r26) | revision 1 (r25) | revision 2 (r25) |
| --- | --- | --- | --- | --- |
| masks that differ from the base | Metal1 to Metal4, Via1 to Via3 (goal: Metal1 to Metal3, Via1 to Via2) | Metal1 to Metal3, Via1 to Via2 (the goal) | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal3, Via1 to Via2 |
| layers held (`[frozen] layers`) | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 | Via4, Metal5, TopVia1, TopMetal1 | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spare cells used (the revision's layout log) | 97: 85 gates, the flop, 6 `buf_2` and 5 `buf_8` | 83: 49 gates, 2 flops, 8 `buf_2`, 24 `buf_8` | 113: 85 gates, the flop, 11 `buf_2` and 16 `buf_8` | 73: 49 gates, 2 flops, 7 `buf_2`, 15 `buf_8` |
| nets rerouted (sign-off) | 192 | 170 | 218 | 147 |
| new registers | `u_flagger.state_word[15]` on spare flop `spare_flag_compare_245_sdfrbpq_1` | `u_regs.status[3]`, `u_regs.irq_enable[3]` on spare flops `spare_register_file_138` and `_136` | `u_flagger.state_word[15]` on `spare_flag_compare_246_sdfrbpq_1` | `u_regs.status[3]`, `u_regs.irq_enable[3]` on `spare_register_file_135` and `_136` |
| setup and hold slack (sign-off) | +0.387 ns, +0.099 ns | +0.387 ns, +0.099 ns | +0.614 ns, +0.089 ns | +0.614 ns, +0.089 ns |
| ID register | 0x4C524602 | 0x4C524603 | 0x4C524602 | 0x4C524603 |

Revision 1 still routes on Via3 and Metal4, as on release 1.4's base, where a probe
with those layers held found 197 of its nets changed there (r25); the probe was not
made again on release 1.5's base.

Each revision's routed netlist is proved equal to its own patched RTL, by sign-off's
`equiv` (against the resynthesized RTL) and `rtl` checks and by the project's
equivalence check (`make eco1-checked`, `make eco2-checked`), which names each new
register's spare flop after the register in its copy of the netlist.

## What is closed and what is open

Closed: the full RTL of every unit at full size, frozen again for release 1.5 at
commit 5727555 (see the specification, RTL freeze), the reference model and its
generated cases, the self-checking testbench of 11 runs (12 on each revision), unit
tests of the circular delay line and of the median network that fail on their broken
copies, constraints by mode, synthesis, floorplan, macro and pin placement, power
grid, spare cells, scan stitching with a scan enable tree that repair keeps, the
designed `clk` trunk and the clock trees below it, routing with decap placed ahead of
detailed routing, routed repair with a second hold round on the routed wires, the GDS
merge, both revisions as metal-only changes on the base's spares, every hand-off view
with its checks, and the proof that revision 1's `state_ready` term is dead logic
(`make prove-eco1-held`, shown failing on a bad copy with `make
test-prove-eco1-held`). The starting utilization, open in release 1.3 at 59.7%, is
57.63% (r26). A probe is answered only with a word captured for its own request
(`make unit-probe`, which fails on the old acceptance rule with `make
test-unit-probe`), and the release of `hresetn` is timed at every flop that it
clears, in sign-off and in the hand-off constraints, whose check fails on release
1.4's constraints (release 1.5, r26). The project's layout check counts the spares by
kind and group and checks their tied inputs, `dont_touch`, clock leaves, chains and
reach (scripts/check_spares.tcl), and fails on a broken copy of the layout
(tests/cases/spares_bad). Each of the project's checks runs once per build, and again
only when its inputs change. CI's test command took 32.0 minutes in the last trial on a
clean clone with an empty HOME (commit 717d276, on an otherwise idle machine; the
equivalence check took 1,563 s of it), against the aim of 30; no trial was made on
release 1.5's commits, whose equivalence proofs took 2,312 to 2,329 s each, three
side by side (r26).

Open, and written down:

- Six mutants survive the locked testbench (three of 30, and three of 20 in control),
  above the bars; signoff/pending lists each (3, 5, 22, 95, 105 and 111, which was
  112 before release 1.5's RTL renumbered the draw). Mutant 3 (a comparator bit of the
  median stuck) is new with the median's new stages: the median's unit test fails on
  it (`make test-unit-median`), but the locked testbench can't change in release
  1.4. The other five rest on their reasons in the design review (Reading of the
  landed design).
- Revision 1 meets setup on release 1.5's base (+0.387 ns at sign-off, r26), because the base's setup repair holds its flag
  registers to 1.6 ns more uncertainty than the constraints give (specification,
  Revisions). It still needs the masks of Metal1 to Metal4 and Via1 to Via3, against
  the goal of Metal1 to Metal3 and Via1 to Via2: held to Metal2 and Metal3 its nets
  took detours through the full rows at the flag compare (r19), a probe on release
  1.4's base still finds 197 of its nets on Via3 and Metal4 (r25), and an attempt
  from the base's side failed in its held route (r22). Revision 2 meets the goal.
- A later change meets the mask goal only where the base nets that it rewires run on
  Metal2 and Metal3: the base keeps the spares' tie nets, the spare flops' scan
  outputs and the two revisions' nets there, and the router draws a changed net
  again whole (design review, E5). No remedy exists for an antenna fault on a
  metal-only change (E6).
- The word gates of the delay lines have branches of 0.6 to 0.9 ns, so the tree's
  insertion delay is 2.11 ns against release 1.2's 1.81 ns. No designed bound holds
  the skew of stacked trees below 0.15 ns (design review, P3): with release 1.5's
  RTL the tree builder left 0.185 ns on the routed wires, and the routed repair's
  trim of the gated words took it to 0.142 ns (sign-off, r26). The layout check and
  sign-off measure it.
- The locked testbench's probe collision run needs a result that arrives one `hclk`
  cycle after a PROBE write of the same bin to be accepted. So a result of the
  replaced request still answers a new write until the snapshot that carries the
  write is loaded, at most 13 `hclk` cycles (interface specification, Requests that
  meet), although every write starts a new probe. In that window a second capture
  for the same request, which only the re-arm after a `clk`-side reset makes, can
  answer a rewrite with a word up to a frame older than the write.
- `hresetn`'s synchronizer keeps no separate 8.0 ns bound in the constraints: a
  delay bound from the pin would count the pin's new input delay, so its two stages
  are held to the AHB-Lite budget with recovery and removal, and the hand-off
  constraints' check holds them within 8.0 ns of the pin (0.37 ns at the slow
  corner, r26).
- The decap amount rests on the block's own budget for the dynamic drop, a tenth of
  the supply at the clock edge, and leaves out the flops' own clock pins; no check
  measures the dynamic drop (design review, E13 and P6).
- The kit's extra DRC rules ran clean on release 1.5's base (r26, 862 rules, `make drc-extra-base` beside the whole runs, 4,974 s); they were not run on the revisions' r26 layouts, and ran clean on all three layouts of release 1.4 (r25). They are left out of the whole and release runs, as a release
  leaves them out above 10,000 cells. The density rules and metal fill
  were not run; they are the chip's (integration notes).
- The grid has Metal5 straps over the upright macros only, not across the whole core
  as the floorplan plan first drew them, because they blocked the rails' via stacks
  to TopMetal1. The drop is 0.29%, a tenth of the budget (specification, Power grid).
- The flow's extraction and sign-off's read the `clk` skew within 0.006 ns of each
  other in release 1.5 (0.136 and 0.142 ns, r26), and within 0.003 ns in release 1.4
  (0.109 and 0.106 ns, r25). In r23 sign-off's `clock_skew_ns`
  of 0.131 ns was the `hclk` spread, and `clk`'s was 0.115 ns; the layout check read
  0.112 ns. The
  layout check that reads the flow's holds 0.15 ns; the flow's worst hold path at the
  fast corner reads up to 0.005 ns better than sign-off (specification, Scan and clock
  trees). The hand-off parasitics and timing models come from it.
- The equivalence check of the routed netlist takes 18 to 39 minutes since release
  1.4's RTL change (1,055 s in release 1.4's build, 1,563 s on an idle machine, 2,312
  to 2,329 s for the three of release 1.5 side by side, 165 s in r23), within a budget of 60 minutes,
  and it sets CI's time, which is over the aim of 30 minutes in a loaded trial. Synthesis's
  hints leave about 4,800 compare points open in both releases, and the check's own
  search proves them; which of the two changes makes that search slower was not
  traced. The check's broken netlist now inverts the driver of `out_valid`, since
  the old broken gate (the netlist's first AND) went without an answer on release
  1.4's netlist.
- A HIST_CLEAR that meets `rst_n` gives a first flaggable frame of 10 or 11, by when
  the snapshot arrives; the interface specification now says so, but no test covers
  it (design review, A7). The specification gives the register file's gate branch as
  0.53 ns in one place and 0.87 ns in another (A9's note), which was not settled.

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
core; 67, 54 and 53 minutes for the base and the two revisions beside the whole runs
in r25). `make views`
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
