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
