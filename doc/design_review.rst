Liger-RFI design review
=======================

The plan was reviewed by reading it against the requirements only, with concrete
cases worked through it step by step. Every fault below was shown with a failing
case, and the plan was corrected before the RTL was written. The last column names
the testbench run (``+test=NAME``), assertion or flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A spectrum recorded in frame f would be read in frame f+1 before its last bins
       are written (bin 510 is read early in the frame and written at its end), and the
       single-port write bank would have to read and write in the same cycles. An
       interval of 1 would need a seventh bank.
     - high
     - A recorded bank joins the read set at frame f+2, when the oldest retires. The
       interval is at least 2, so 0 and 1 act as 2.
     - runs ``interval`` and ``workload`` against the model; the single-port wrapper's
       assertion that no cycle both reads and writes
   * - R2
     - Recording flagged bins at their background is positive feedback: after a stream
       stop or a 20 dB level rise with a 10 dB threshold, 93% to 100% of bins stay
       flagged and the output stays blank until a reset.
     - high
     - Record the measured log power (peak-suppressed, see S1); the median of 25
       values rejects interference in up to 12 of them.
     - run ``bursts`` (20 dB step, stream stop) against the model
   * - R3
     - The middle macro row was 4 x 703 + 100 = 2,911 um against a 2,880 um core before
       halos, and the rows together needed 5,788 um in 5,760.
     - high
     - The frame buffer and the overlap-add store are turned 90 degrees onto the west
       and east edges. Rows are 2,649, 2,209 and 2,659 um, each with halos of at least
       20 um.
     - the first floorplan run; the floorplan check in CI
   * - R4
     - Reading a bin from its single-port reorder bank once for log power and again
       after its flag is known needs two reads in one cycle for about 500 cycles of
       every frame.
     - medium
     - Each bin is read once. The history banks are read ahead by the median depth, so
       the bin waits in registers only through log power and the compare.
     - the single-port wrapper's assertion; FIGURE frame_cycles = 512 in ``workload``
   * - R5
     - The windows of bins 508 to 511 need bins 510 and 511, which are read first and
       have left the shift register, so they took the next frame's values and mixed
       spectrum sets at a rotation.
     - medium
     - Bins 510, 511, 0 and 1 of each of the five read banks are held in registers.
     - run ``edges`` (interference at bins 0, 1, 510 and 511 across rotations)
   * - R6
     - Clocking ``out_valid`` and ``in_valid`` from the every-other-cycle clock gate
       leaves ``out_valid`` high in every cycle and hides misplaced valids from the
       cadence check.
     - medium
     - Valid flops run on the free clock; only the 32 data bits are gated.
     - every run checks ``out_valid`` in every cycle; run ``cadence``
   * - R7
     - Gating the median pipeline from the same frame boundary as the flag enable
       judges the first bins against stale stages and loses the last flags when
       flagging is turned off.
     - medium
     - The gate opens one frame before flagging takes effect and closes one frame
       after. The flag state is written every frame, bit 15 as 0 while off.
     - run ``toggle`` against the model; gate-level runs from random starts
   * - R8
     - A phase slip or a glitch on ``in_valid`` at start-up locks the free-running
       schedule to the wrong phase for good, and the output is zero until ``rst_n``.
     - medium
     - After four misplaced valids in a row the schedule restarts on the next valid,
       as after ``rst_n``, with a sticky event.
     - run ``cadence`` (phase slip, start-up glitch, constant latency after the restart)
   * - R9
     - The revisions' new flops must join leaves of a frozen clock tree, but leaves
       built to the fanout limit of 8 have no free sink.
     - medium
     - Leaves in the ``u_flagger`` and ``u_regs`` regions carry at most 6 sinks, and
       ``u_regs`` keeps an ungated ``hclk`` leaf.
     - the layout's clock check (leaf room and the ungated ``hclk`` leaf), run on
       every routed layout in CI
   * - R10
     - The frame read, started as the second half begins arriving, read positions 510
       and 511 one and two cycles before they were written, since the two-port macro
       has no write-through.
     - medium
     - The read starts 3 cycles later, and the latency grows by 3.
     - every run compares every output sample with the model; FIGURE latency_cycles

The review also corrected the read budget of the 2P 512x32 macro (about 0.55 ns for
wire and skew at the slow corner, not 0.8 ns), so the early macro clock tap is
required, and the count of macro clock pins (26, not 17). It found the macro area,
the outline at 58% utilization, the cell split, the port budgets, the FFT loop's
margin, hold into the macros, the IR drop, the latency and the pins per edge sound.

Second review
-------------

A second reading of the plan worked five more cases through it. Each was settled in
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A steady carrier on the centre of bin k, 40 dB above noise, fills bins k-1 to
       k+1 (0, -9.5 and -9.5 dB) of all five spectra: 15 of the 25 values, while the
       median ignores only 12. Its background is then 9.5 dB below the carrier, so with
       a 10 dB threshold bins k and k±1 are never flagged, however strong it is.
     - high
     - The recorded value is min(LP[b-3], LP[b], LP[b+3]). Three bins away the sine
       window's response is 31 dB down, so the recorded values near the carrier stay
       within a few dB of the noise, and bins k and k±1 are flagged.
     - run ``tones`` (steady carriers from start-up at offsets 0, 0.25 and 0.5 bins,
       checked bin by bin through the probe and the flag counts); the model's self-test
   * - S2
     - ``hresetn`` alone clears a configuration request and its held data at once,
       while the ``clk`` side still sees the request for about two cycles and may
       sample the data as it changes, taking a mixed threshold. ``rst_n`` can do the
       same to statistics in the other direction.
     - high
     - Every handshake payload is held in flops without reset, loaded only when a
       request starts. The minimum reset length covers the receiver's synchronizer and
       capture.
     - run ``reset_min`` (each reset in every cycle of both transfers); sign-off's
       gate-level runs and its crossings check
   * - S3
     - A master on the same ``hresetn`` presents a transfer in the first ``hclk`` cycle
       after release, while the slave's reset synchronizer still holds it in reset. The
       address phase is missed, and the write is lost.
     - high
     - The address phase is captured in flops without reset on the free ``hclk``, and
       a transfer captured during the internal reset is held with ``hreadyout`` low
       until the reset ends, then performed.
     - run ``reset_hclk``
   * - S4
     - A reset between a probe's request and its result loses the result (``rst_n``:
       the ``clk`` side forgets the probe and the ``hclk`` side waits for ever) or
       pairs it with the wrong request (``hresetn``: the old result arrives after a new
       probe).
     - medium
     - Each result returns its bin number and the ``hclk`` side drops one that does not
       match. The outstanding probe rides in every snapshot, and the ``clk`` side's
       return from reset triggers a snapshot, which re-arms it.
     - runs ``reset_clk``, ``reset_hclk`` and ``reset_min``
   * - S5
     - With an interval of 2, spectra are recorded in frames 0 to 8 and the fifth joins
       at frame 10, but "five recorded" allows flagging from frame 9, with one read bank
       unwritten since reset or holding a spectrum from before a clear.
     - medium
     - The join count counts spectra when they join the read set; flagging needs five
       joined. Reset and history clear cancel a pending join.
     - run ``interval`` (join count and first flagged frame after a clear); the
       model's self-test

Reading of the landed design
----------------------------

A reading of the signed-off base (r11, rebuilt as r12) against the plan found four
gaps. Each was settled by a test, a run or a corrected document.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - Four of the 30 general mutants and three of the 20 control mutants survive
       (r11), and no document names them.
     - medium
     - One is killed by a sharper test, one is proved equivalent, and five stay,
       each with its reason in the table below. The bench now catches 27 of 30
       and 17 of 20.
     - run ``edges`` (case ``boundary``); sign-off ``mutants``
   * - L2
     - The plan says the clock trees are built to 0.15 ns of skew, but the routed
       ``clk`` registers spread over 0.269 ns (flow extraction) and 0.356 ns
       (sign-off's ``clock_skew_ns``). The revisions hang new flops on these trees.
     - medium
     - Measured and corrected in the specification (Scan and clock trees): the
       tree met 0.142 ns before routing, and one trunk branch routed round the
       middle macro row arrives 0.18 ns late. All 20 worst hold paths at the fast
       corner capture on that branch. The base keeps its tree; the revisions' flops
       join early leaves in ``u_flagger`` and ``u_regs``. The layout check reads the
       flow's extraction, whose via resistance is lower than sign-off's, so it
       reads the lower figure.
     - layout check ``check_clocks``; sign-off ``clocks``
   * - L3
     - The README's size target still reads about 110,000 placed cells after the
       specification corrected it.
     - low
     - The target is the specification's planned size at ``DATAPATH_WIDTH`` 16:
       first 90,000 to 95,000 placed cells, and since release 1.1 the 87,204 that
       the full design has, with its per-unit breakdown (Size).
     - README
   * - L4
     - The grid section neither derives the strap width and pitch from the block's
       current nor says how much of the 3% drop the block uses, which chip
       integration needs, since the drops add.
     - medium
     - The specification's Power grid section derives both from 189 mA and the 3%
       budget, and gives the block's share (0.30%, leaving 2.70% to the chip).
     - sign-off ``ir`` (r12)

The seven survivors of r11, by the number that sign-off's mutants list gives them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - outcome
   * - 11 (all)
     - ``compare_exchange.sv``: ``b[3]`` stuck at 1 in ``b < a`` of a cell in level 5
       of median stage 3, so the cell fails to swap values up to 8 units apart
     - Killed. Case ``boundary`` in run ``edges`` records five spectra whose values
       lie between 13,023 and 13,046, so every window's median is decided among
       near-ties, and then judges flat frames that step through the levels around
       background plus THRESHOLD. The mutant flags 256 bins in a frame where the
       model flags none, and the flag count, the output and the probe each show it.
   * - 7 (all)
     - ``fft_twiddle.sv``: bit 8 of ``shifted`` inverted in ``shifted > MAXIMUM``
     - Equivalent. For an 18-bit signed value the compare with 32,767 depends on bits
       17 to 15 alone, and a change of 256 never crosses a multiple of 32,768. A
       Yosys ``sat -prove`` over all inputs holds, and the same proof with bit 15
       inverted finds a counterexample.
   * - 5 (all)
     - ``input_framer.sv``: ``frame_start`` loses its reset
     - Stays. Its only reader is the forward FFT's start, which the same reset holds
       while the flop keeps its old value; at the first ``clk`` edge inside the reset
       it loads 0 as the design does. Only a ``rst_n`` pulse shorter than one
       period could differ, which the minimum reset length excludes. Traces of every
       output are identical in all 11 runs.
   * - 21 (all)
     - ``sync_bit.sv``: the ``hclk`` side's first request synchronizer stage loses
       its reset
     - Stays, listed. A request that is high when ``hresetn`` ends is taken one
       ``hclk`` edge earlier, so a message after a reset arrives one cycle sooner;
       contents and order do not change. The specification bounds this crossing's
       latency from above only, so no test written from it can tell the two apart.
   * - 95 (control)
     - ``history_banks.sv``: ``reading_data`` stuck at 1 in ``window_load``
     - Stays. The extra loads happen only between a reset or restart and the first
       frame boundary, and the first real read reloads the window taps before any
       judged window uses them. Traces identical.
   * - 105 (control)
     - ``history_banks.sv``: the clear of ``reading_data`` stuck at 0
     - Stays. After a restart ``reading_data`` stays high one cycle longer, and what
       it loads is overwritten by the first real read. Traces identical.
   * - 112 (control)
     - ``history_banks.sv``: the clear of ``read_addr`` stuck at 0
     - Stays. After a restart the address keeps counting until the first boundary
       loads 510, and until then it reaches only the banks' address pins in idle
       cycles. Traces identical.

Mutants 5, 95, 105 and 112 (drawn as 111 since release 1.5's RTL) rest on the reasons above and on identical port traces
in every run, not on a proof. The kill of 11 depends on the median network and on
the recorded values that ``model/make_cases.py`` writes into the case, so a change
of either needs the case checked again.

Review of the revisions
-----------------------

Both revisions were worked through their specification sections case by case before
their RTL was written. Each case below failed a first reading and was settled in the
revision's section.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Revision 1 with THRESHOLD below 3 dB: ``THRESHOLD - 1021`` wraps to a large
       value, so a held bin is dropped at once instead of held.
     - high
     - The hold threshold saturates at zero, so the hold bound never goes below the
       background.
     - run ``hysteresis`` (THRESHOLD 500)
   * - V2
     - Revision 1 after a history clear: the flag-state memory keeps its words,
       so bit 15 of the last flagged frame before the clear could hold a bin.
     - medium
     - Flagging stays off until five spectra have joined again, and those frames
       write bit 15 as 0, so the first active frame has no previous flag.
     - run ``hysteresis`` (clear, ``hresetn`` and ``rst_n`` cases)
   * - V3
     - Revision 1: 3 dB is 1,020.5 units, and a bound of 1,020 makes the hold band
       narrower than 3 dB.
     - low
     - The margin is 1,021 units (3.0015 dB), rounded up.
     - run ``hysteresis`` (bins at the bound and one unit either side)
   * - V4
     - Revision 2: a statistics message sent for an event alone still carries the
       last frame's flag count, so after a clear of FLAG_ALARM the next event sets
       it again for the same frame.
     - medium
     - Only a message that carries a frame can set the alarm.
     - run ``alarm`` (a missing valid after the clear)
   * - V5
     - Revision 2: a write of 1 to STATUS in the cycle in which a frame sets
       FLAG_ALARM could lose the event.
     - medium
     - The set wins, as for the other STATUS bits.
     - run ``alarm``

Review of the clk trunk
-----------------------

The clock plan of release 1.1 (specification, Scan and clock trees) was reviewed as
later work that changes the architecture is: by one reviewer with only the
requirements and the specification, who worked concrete cases through it with the
kit's Liberty and LEF values (the trunk's delay and skew at both corners, a
revision's new flop on a region leaf, scan shift at 25 MHz, the SRAM lead). Each
fault below failed that reading; the fix is in the design or the specification, and
the covering run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The lower band's SRAM taps (ten clock pins of the bottom row and the flag
       state) were fed by the nearest column, 1.0 to 1.8 mm through a gap: column
       1,012's net would grow from 650 to 1,621 fF and its stage from 0.37 to
       0.62 ns, with a 0.59 ns slew, the SRAM clock pin's own limit; a feed from
       column 349 breaks the trunk's length rule (1,855 against 1,253 um).
     - high
     - A feed buffer beside each gap's mouth, on the mouth's column, drives the
       lower band's SRAM taps through that gap (the mouths carry none of them).
       The routed tree's SRAM pins spread over 0.058 ns.
     - layout check ``check_clocks`` (SRAM skew, SRAM lead); sign-off
       ``electrical``, ``clocks``; run r16, attempt 5
   * - T2
     - The 0.4 ns SRAM lead is built of cells and shrinks at the fast corner
       (measured 0.18 ns), and the plan gave no corner for it; the lead costs hold
       on the SRAMs' inputs (hold times 0.3 to 1.0 ns) with no word on its repair.
     - high
     - The specification gives the lead at the slow corner, where the read budget
       binds, states its fast figure, and states that the repair stage mends the
       SRAM inputs' hold in both modes at both corners.
     - layout check (lead at the slow corner); sign-off ``slack`` (hold at every
       corner)
   * - T3
     - Pads balance the branches at one corner, which the plan didn't name, and
       three pads more on one branch move it by a different share at the other
       corner; the 0.15 ns bound had no corner.
     - medium
     - Balance at the slow corner, where ``clock_skew_ns`` is read; the fast
       spread is measured and given (0.091 ns on the flow's extraction, attempt 5).
     - run r16; sign-off ``clocks``
   * - T4
     - The ``u_median`` gate's 1.45 ns branch sets the whole trunk and all other
       branches wait for it.
     - medium
     - Stated, with its cost: the tree's mean insertion is 1.86 ns at the slow
       corner (release 1.0: 1.78 ns). Splitting the gate is an RTL change, which
       the freeze rules out; it stays a listed limit.
     - run r16
   * - T5
     - Scan shift at 25 MHz: chains cross branches, and at the fast corner a
       Q-to-scan-input hop between branches has about 0.096 ns less the skew of
       hold slack by the reviewer's figures.
     - medium
     - The repair stage repairs hold in the ``shift`` mode at both corners after
       the tree and on the routed wires (0.1 ns margin), which the specification
       now states.
     - sign-off ``slack`` (``shift``, every corner)
   * - T6
     - A revision's new flop on a leaf of 6 makes the leaf up to 0.024 ns slower,
       and the revisions freeze the tree, so a base at 0.14 ns would end over
       0.15 ns; the leaf rule named placement regions that the trunk's regions
       cross, and ``u_regs`` is on ``hclk``.
     - medium
     - The base keeps at least 0.025 ns of the bound (0.125 ns); the 6-sink rule
       applies to every leaf that reaches a flop of ``u_flagger`` or ``u_regs``,
       on either clock, after the trees are built.
     - layout check (leaf room); sign-off ``clocks`` on each revision
   * - T7
     - The extraction's remaining difference was measured on release 1.0's stock
       tree only, and its direction at the fast corner (0.003 ns kinder for hold)
       was not said.
     - low
     - Measured again on the designed trunk and stated for both corners, with the
       direction of each difference.
     - run r17
   * - T8
     - The centre net's wire delay was misstated (RC/2 of the whole net as if it
       were one line).
     - low
     - Corrected: about 0.05 ns to the far columns at the trunk rule's width,
       0.026 ns between inner and outer columns.
     - specification
   * - T9
     - An integrator lacks the clock pins' load, the insertion delay at each
       corner for both clocks, and that the SRAMs' fast model is at -55 C.
     - low
     - In the integration notes (Clocks), from the release runs.
     - run r17

Spare cells, decap and metal-only revisions
-------------------------------------------

A third review read the specification's sections Decoupling capacitance, Spare
cells and Revisions against the requirements only, and worked six cases through
them: a revision's new register on a spare flop, a spare 100 um or more from its
loads, hold on a new path with no delay cell, scan shift with spares in the chains,
the leaf room with a spare flop on a leaf, and decap beside the rails' via stacks.
Its faults and their fixes follow. Where the fix is a statement of a limit rather
than a change of the flow, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A spare 100 um from its loads: a ``nor3_1`` there adds about 0.18 ns at the
       slow corner, its slew stays under 0.4 ns, so no step of the revision script
       acts on it, and the script had no setup check of its own. The first base
       (r18) missed setup by 0.86 ns that way.
     - high
     - The script prints the setup and hold slack of the change's endpoints before
       and after, and the revision's whole sign-off run judges setup at every
       corner. The ``flag_compare`` pool is anchored on the compare that revision
       1 feeds, which brought the spares within 31 um of their wanted places on
       average, and a strong driver's long wire gets a repeater halfway.
     - run r19 (endpoint slacks in the record); sign-off ``slack`` on each revision
   * - E2
     - The 250 um reach was argued from one ``buf_2`` hop, but a change of tens of
       gates on the islands spans several of them, hundreds of um apart.
     - medium
     - The specification says that islands serve changes of a few gates and that
       a larger change needs a pool.
     - specification (Spare cells)
   * - E3
     - The hold step looks only at the fast corner, takes the nearest delay cell
       however far, and rechecks neither setup nor the slow corner.
     - medium
     - Stated as a limit: hold binds at the fast corner (the base's repair leaves
       0.05 ns there), and the revision's whole sign-off run checks hold and setup
       at every corner after the step. Neither revision needed a delay cell (r19).
     - sign-off ``slack`` on each revision
   * - E4
     - No course was given for a revision that cannot be made metal-only.
     - medium
     - The revision then stays the all-layer change of release 1.1, rebuilt on the
       new base by the all-layer script, with its own frozen settings; the README
       and the pending list give the reason.
     - specification (Revisions)
   * - E5
     - The mask goal holds only for the two known revisions: a third change that
       rewires a base net routed on Metal4 changes that mask, since the router
       draws a changed net again whole.
     - medium
     - Open, stated in the specification: the base keeps only the spares' tie nets
       and the two revisions' nets on Metal2 and Metal3.
     - none (open)
   * - E6
     - A revision can add no antenna diode and uses no layer above Metal3, and no
       remedy was given for an antenna fault on its nets.
     - medium
     - Open, stated: the revision script reports the router's antenna check, and a
       fault would need a spare diode or a jumper that the base lacks. Neither
       revision had one (r19).
     - sign-off ``antenna`` on each revision
   * - E7
     - The scan section said that chains are stitched after global placement, with
       the chain lengths of release 1.1, while spares are placed after repair and
       before stitching.
     - low
     - Corrected, with the lengths that include the 121 spare flops.
     - specification (Scan and clock trees); layout check (spare chains)
   * - E8
     - The skew reserve of 0.025 ns is for a flop added to a leaf, which the
       metal-only flow never does; its new register is a spare already on its leaf.
     - low
     - Stated: a metal-only revision leaves the tree and its leaves as the base has
       them, and sign-off's frozen ``clock_tree`` item holds it.
     - sign-off ``frozen`` on each revision
   * - E9
     - The mapping rule gave no place for a change cell whose nets reach only other
       change cells, and no rule for which leaf a register takes.
     - low
     - Such cells are mapped after the others, at the mean place of the spares
       already mapped on their nets. A register takes the free spare flop of its
       own clock root (the register file's gate for revision 2) nearest to the
       cells that it drives.
     - run r19 (the spares used and their distances)
   * - E10
     - Revision 2's new status bit sits on the register file's gated clock, so its
       set event depends on the gate's enable.
     - low
     - Not a fault of the change: revision 2's patched RTL puts the bit on the same
       gated clock, and its testbench and equivalence with the routed netlist hold.
     - revision 2's bench (``make eco2-bench``) and sign-off ``equiv`` and ``rtl``
   * - E11
     - Decap beside the rails' via stacks: both are fixed before detailed routing,
       and the placement order alone does not show that rule M1.b holds there.
     - medium
     - The kit's DRC deck on the whole layout, decap included, is the check.
     - sign-off ``drc`` of r18 and of the release runs (M1.b clean)
   * - E12
     - The pools' cell counts did not add up (188 listed against 190), and the
       register file pool's extra gates had no purpose.
     - low
     - Corrected: revision 1 takes 85 gates, a flop and a tie net; the register
       file pool also serves revision 1's ID field.
     - layout check (spare counts against the plan)
   * - E13
     - The decap amount rests on the clock tree's charge alone and a drop of a
       tenth of the supply that nothing in the requirements gives or checks.
     - low
     - Stated as the block's own budget for the dynamic drop; no check measures it.
     - none (open)
   * - E14
     - The Size section still gave release 1.1's count, while decap and spares add
       about 49,000 cells.
     - low
     - The Size section and the README give function, spare and decap cells apart.
     - specification (Size), generated by scripts/gen_size_table.py
   * - E15
     - Spare flops are not ``dont_touch`` after the trees are built, so repair may
       resize one.
     - low
     - Fixed in release 1.3: the clock tree stage makes every spare flop
       ``dont_touch`` after its last leaf split, a revision lifts the flag from a
       flop that it takes, and the layout check reads the flag from the routed
       database.
     - layout check (spare dont_touch), failing on tests/cases/spares_bad

The review's other points were wording (the buffer reach in step 5, the tile of the
decap figures, the leakage figure), now corrected, and three that were not faults:
the SRAM clock lead helps their read data's setup and costs hold at their inputs, as
the specification says; spare ``hclk`` flops join chain 7 by their clock, which
sign-off's ``crossings`` check holds; the metal fill is not delivered and the
density rules were not run, as the README says.

Power recovery
--------------

Release 1.3's changes (specification, Power) were reviewed by reading the
requirements and the specification only. The review worked these cases: a word of a
circular delay line written and read in one cycle; the read and write positions
after each reset alone, after both and after scan shift; the latency and the first
frame after a reset; hold between a gated word and its write data at the fast
corner; the read path into the butterfly at the slow corner; each gate's enables in
shift and capture; the group taps against the skew target and the leaf-room rule;
the power figures recomputed from the budget tables; and the outline against the
requirements. The reading came after the RTL change had been written and laid out
(run r21), not before it (P12).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - The new cells (1.237 mm2 from synthesis) fill the frozen core of 4.694 mm2 to
       59.7% at the start, against the requirements' 58%; 0.08 mm2 would have to
       go, more than the change adds.
     - high
     - Open. The limits hold the outline of RTL freeze, and the goal of 210 mW
       needs the change; a narrower datapath (15 bits, inside the accepted 12 to
       16) or a changed requirement needs a decision that this release does not
       make. The floorplan and layout checks list the miss.
     - check_floorplan and check_layout (OPEN)
   * - P2
     - The centre buffer's net has 13 loads (four columns, three gate taps, six
       group taps), over the fanout limit of 8.
     - medium
     - Not a fault on the layout: the tree stage splits every clock net over 8
       loads by a copy of its driver, so no trunk net drives more than 8, which
       sign-off's electrical check holds (19 of 19 items, r21). The specification's
       spine delay was derived for the unsplit net.
     - sign-off ``electrical``
   * - P3
     - Stacked trees (tap to gates, gate to registers) at 0.05 ns each and the pad
       step of 0.125 ns allow a spread of up to 0.18 ns by the balance rules.
     - medium
     - Open as a bound: the measured spread is 0.121 ns (sign-off, r21), 0.131
       ns in the release build (r23, sign-off's ``clock_skew_ns``, which there
       was the ``hclk`` spread; ``clk``'s was 0.115 ns in its timing report) and
       0.106 ns in release 1.4 (r25). The first release build reached 0.153 ns,
       over the target, when the branch balance swung a pad between two sizes
       (r23, attempt a); the balance now tunes each branch one way only. The
       layout check fails a layout over 0.15 ns on the flow's extraction, and the
       release build compares sign-off's ``clock_skew_ns`` with 0.15 ns.
     - sign-off ``clocks``, layout check (clk skew)
   * - P4
     - The slew argument for size-4 leaves is at the typical corner only, while
       word leaves span 170 by 155 um.
     - medium
     - No change: the constraints set no clock-path slew limit, so the
       requirements' own measurement does not apply; Liberty's limits at every
       corner are held by sign-off's electrical check, and the clock slew at
       registers is 51 ps at the typical corner against 150 ps (r21).
     - sign-off ``electrical``, ``clocks``
   * - P5
     - No fast-corner clock figures for release 1.3, and hold from a word's
       select flop into its write data and between words in a chain is not
       argued.
     - medium
     - Sign-off times hold in both modes at every corner: +0.066 ns at the fast
       corner (r21). The select flops are ungated ``clk`` registers on their
       regions' trees.
     - sign-off ``slack``
   * - P6
     - The decap was sized on an earlier attempt's 23.5 mW, not the 22.1 mW of the
       base, and the flops' own clock-pin charge (about 222 pC at each edge) is
       not counted.
     - medium
     - Fixed in part: 1,200 pF from 22.1 mW (r22). The budget covers the tree
       only, which the specification now says; no check measures the dynamic drop
       (E13).
     - layout log (decap)
   * - P7
     - The power tables did not add up: the clock class counted the gates twice,
       the unit table lacked the register file and spare flops, the decap text
       gave 203 mW.
     - low
     - Fixed in the specification.
     - none (documents)
   * - P8
     - The SRAM read budget's derate arithmetic is off by 0.05 ns, on the safe
       side.
     - low
     - Fixed in the specification's figures (6.93 ns with the derate, 0.47 ns left);
       the SRAM lead is met (0.369 ns, layout check, r22).
     - layout check (SRAM lead)
   * - P9
     - Branch figures contradicted each other (the median gate's 1.44 and 1.09 ns;
       word branches of 0.6 ns against the 0.7 ns rule; the register file's gates
       placed in ``clk`` regions).
     - low
     - Fixed in the specification's wording.
     - none (documents)
   * - P10
     - The island grid leaves about 57 um of margin to the 250 um reach, and the
       spare tables were release 1.2's.
     - low
     - The layout check measures the reach on every layout (208 um for flops, r22)
       and fails beyond 250 um; the tables are generated again from the routed
       DEF.
     - layout check (spare reach)
   * - P11
     - The leaf-room rule of 6 sinks serves a method that release 1.2 replaced.
     - low
     - Kept: it costs a few leaf buffers and leaves room for a later revision
       that needs an all-layer change.
     - layout check (leaf room)
   * - P12
     - The RTL was changed and frozen before this reading.
     - low
     - Stated above; no finding called for another RTL change.
     -
   * - P13
     - The power grid's rail current is computed on an older core area (4.27
       against 4.69 mm2), on the safe side.
     - low
     - Fixed: the Power grid section gives the rail, via and strap figures again
       for 168 mA on the 4.69 mm2 core; the static drop is measured (0.29%, r21).
     - sign-off ``ir``

The cases that showed no fault: a word read and written in one cycle gives its old
value; every position is legal after scan shift, and a select with no bit or
several bits set lasts one edge; the latency stays 2,559 cycles and the content
before a reset leaves each stage ahead of the first frame; the loop through the
butterfly closes at +0.41 ns (r21); every gate opens in shift; the skew needs no
reserve for the metal-only revisions; the flop power recomputes to 62.2 to 62.8 mW
against 62.4 mW.

Area recovery
-------------

Release 1.4's changes (specification, Area) were reviewed by reading the
requirements, the specification and the interface specification only. The review
worked these cases: the area budget recomputed from the floorplan report; the
median's slowest stage at the slow corner at three levels a stage; the history read
schedule at a median latency of 5, the first frame's background after ``rst_n``, a
restart, a history clear and a reset with a clear, and the latency; the twiddle
multiplier against the FFT's arithmetic, its latency and the twiddle index; the
clock gates in the shift mode; the power recomputed from the class table; and the
starting utilization, the decap room and the spare reach in the smaller placement.
The reading came after the first layout of the changed RTL (run r24, attempt a).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - A1
     - Nothing showed either revision built again on the new base: no setup of
       revision 1's change, no frozen check, no equivalence, and the patches were
       written against release 1.3's RTL. The first layout was judged by an
       ``--only`` run, without DRC, LVS, antennas or the placement check.
     - high
     - Both revisions were built again on each layout of r24, and both patches
       apply to the new RTL. Revision 1's flag-state write data keeps +0.60 ns of
       setup on the flow's extraction (+2.29 ns before the change), against +0.09
       ns in release 1.3. The release build runs the whole sign-off of all three.
     - r24 (frozen check of both revisions), the release build (r25)
   * - A2
     - The island rule was written as purely geometric, yet the count moved from
       111 to 113 with the placement; and the 200 um pitch does not promise the
       250 um reach (193 um to a rectangle's centre plus an island's spread of up
       to 195 um).
     - medium
     - The specification now states the rule as it is built (four free sites in a
       row within half a pitch of the point), and that the layout check, not the
       pitch, holds the 250 um: it measures every spare of each kind wherever the
       bound could pass 250 um and fails the build on any cell beyond it.
     - layout check (spare reach, 250 um and 203 um in r24)
   * - A3
     - The scan enable tree's area fell from 22,854 to 10,054 um2 while its loads
       fell by 12%, and repair grew by 11,300 um2.
     - medium
     - A real fault of the flow. The timing repair after the clock tree sized the
       whole design for area once one endpoint failed, and took 1,085 of the
       designed scan enable buffers out, buffering their loads again under repair's
       names (the tree was still within its fanout of 8 and met in the shift mode).
       The stitch stage now makes the tree's buffers ``dont_touch``; in attempt b
       all 2,340 stay and the class is 22,854 um2 again. Repair stays 8,700 um2
       above release 1.3, in fanout buffers and remapped gates of the FFTs, which
       was not traced net by net.
     - r24 attempt b (size script, stitch and clock tree logs)
   * - A4
     - Stale figures: the size section's release 1.2 counts read as current, the
       chains' lengths, the decap derivation on release 1.3's 22.1 mW (1,228 pF
       by its own rule, 2% over the 1,200 pF placed), the power goal's wording.
     - medium
     - The release 1.2 figures are marked as such, and the size tables, chain
       lengths and decap derivation are taken again from the release build. On
       release 1.4's 20.2 mW clock figure the rule asks 1,120 pF, so the 1,200 pF
       kept leave 7% in hand.
     - the release build (r25)
   * - A5
     - The core was said to be sized for release 1.0 at 58%, but r03's own figures
       fill it to 58.10%; and the recovery was called 101,000 um2 of flops where
       91,300 um2 are flops with their scan increase and about 10,000 um2 logic.
     - low
     - Both corrected in the specification (Area, Floorplan).
     - document
   * - A6
     - The history schedule's phase 0 and the 8 in its boundary were not defined,
       and the read's lead was given as two bins plus the median's latency where it
       is four plus the latency (9 addresses at a latency of 5).
     - low
     - The specification now defines the phase from ``spectrum_start``, gives the
       read of bin 510 at phase 508 and the boundary at 507, and the lead as two
       bins for the window's half width, one cycle of SRAM read, one of window
       register and the median's latency.
     - history unit test (every window, band latency 521), locked testbench
       (latency 2,559, spread 0)
   * - A7
     - A HIST_CLEAR that meets ``rst_n``: the first frame that can be flagged is
       10 or 11 (interval 2), and the specification did not say which.
     - low
     - Both happen, by when the ``clk`` side receives the snapshot that carries
       the clear: the request drops the pending clear as its transfer starts, so a
       clear whose snapshot arrives before ``rst_n`` is lost with the reset's own
       clear (frame 10), and one that arrives after it is taken at the first judged
       frame (frame 11). The interface specification's table of requests that meet
       now says so. This release does not change that behaviour.
     - not covered by a test; read in the RTL of the configuration crossing
   * - A8
     - The twiddle change was written for W = 16 only, although the datapath
       accepts 12 to 16 bits, and two phrases on the butterfly registers were
       wrong.
     - low
     - The widths are now given in terms of W (2 W bit sums, a shift by W - 2,
       W + 2 bit registers), and the phrases are corrected.
     - document; FFT unit test and locked testbench at W = 16
   * - A9
     - The better hold of r24 was credited to the routed repair's second round,
       although the RTL changed too, and no figure after the first round was given.
     - low
     - The routed repair now reports hold after its first round. In attempt b the
       first round left +0.090 ns at the fast corner on the flow's extraction,
       the second added 59 hold buffers, and the routed result is +0.090 ns. The
       r23 path that stopped at +0.019 ns was a buffer placed beside its driver;
       the second round covers that case where it recurs, and is a safeguard, not
       the cause of this release's margin.
     - r24 attempt b (routed repair summary)

The review also noted that the specification gives the register file's clock gate
branch as 0.53 ns in one place and 0.87 ns in another. That was not settled in this
release; ``hclk``'s skew is measured by the layout check (0.057 ns in r24, attempt
b) and by sign-off.

The cases that showed no fault: the floorplan report's sums and the 57.58%; the
71 live lanes and 1,136 flops of the median, and every row of the options table;
the median's stages at 0.72 to 1.03 ns of slack on the flow's extraction; the
history schedule for every bin including the wrap-around windows, and the band's
521 cycles in the latency of 2,559; the twiddle sum's exactness, the 18-bit cut and
the saturation; 119 clock gates, none new, all open in shift; the power classes
adding up to 191.2 mW, and the flops' saving of about 7 uW each; the spare and decap
counts.
