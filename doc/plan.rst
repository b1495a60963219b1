Liger-RFI specification
=======================

Liger-RFI removes narrowband radio interference from one polarization of the
air-shower station's baseband stream. It cuts the complex 16-bit stream into
512-sample frames at 50% overlap, applies a sine analysis window and a 512-point
FFT, and estimates the background of every bin as the median of 25 stored log-power
values (five bins of five history spectra). Bins that stand above background plus a
programmed threshold are replaced by zero, and the stream is rebuilt with an inverse
FFT, the same sine window and overlap-add. The chip carries two instances, one per
polarization.

The block is built in IHP SG13G2, closed flat as one level named ``liger_rfi``, at a
125 MHz sample clock. Ports and registers are specified in the interface
specification (doc/interface.rst); this document gives the function, the
arithmetic that the reference model repeats bit for bit, the timing of the stream,
the clocks and resets, and the floorplan.

Stream and frames
-----------------

The input carries one complex sample every other ``clk`` cycle, with no backpressure.
The first ``in_valid`` after the datapath starts (``rst_n`` released, or a schedule
restart) is input slot 0, at cycle *c0*. Slot *t* is expected at cycle *c0 + 2t*, for
ever after. We call *x[t]* the sample of slot *t*:

* a valid in its slot gives *x[t]* = (``in_i``, ``in_q``);
* a slot without a valid gives *x[t]* = 0 and sets the sticky cadence error;
* a valid outside a slot is dropped and sets the sticky cadence error;
* after four valids in a row outside their slots (with no valid in a slot between
  them), the datapath restarts at the fourth of them, as after ``rst_n`` (frames,
  history, flag state and output all start again), and the configuration is kept.
  Two cycles after the ``clk`` edge that samples the fourth, ``out_valid`` falls,
  ``out_i`` and ``out_q`` go to zero and the sticky schedule-restart event is raised.
  The next valid is slot 0 of the new schedule.

Frame *m* (m = 0, 1, 2, ...) holds the 512 samples *x[256(m-1) + n]*, n = 0..511,
where samples before slot 0 count as zero. So frame 0 is half zeros, and every
sample *t* >= 0 lies in exactly two frames.

Output slot *t* carries *y[t]*, the rebuilt sample of input slot *t*, and
``out_valid`` is high in output slot *t* at cycle *c0 + 2t + L*. The latency *L* is
one constant (see Latency). ``out_valid`` is low before output slot 0, in every
cycle between slots, and from a restart until the new schedule's output slot 0.
``out_i`` and ``out_q`` hold their value between slots and are zero after reset.

Arithmetic
----------

*W* is ``DATAPATH_WIDTH`` in ``liger_rfi_pkg`` (12 to 16). All arithmetic is two's
complement; ``>>`` is an arithmetic shift, which rounds towards minus infinity, and
``sat(v, k)`` clamps *v* to the range of a signed *k*-bit number. The reference model
repeats every step below exactly, so flags and output samples of the model and the
RTL are equal bit for bit.

Window
~~~~~~

The analysis and synthesis windows use one table of 512 unsigned *W*-bit values::

    w[n] = min(2^W - 1, round(sin(pi * (n + 0.5) / 512) * 2^W))

``round`` rounds halves away from zero, here and below. The windowed input of frame
*m*, for each of I and Q, is::

    a[n] = (x[256(m-1) + n] * w[n] + 2^15) >> 16          (W bits, no overflow)

Forward FFT
~~~~~~~~~~~

The FFT is a decimation-in-frequency radix-2² transform of nine stages on the
complex vector *a* in natural order. It is written here in place on an array
``v[0..511]``; the single-path delay feedback pipeline streams the array in index
order at every stage, so the stream order equals the array order below. Its output
at array index *i* is bin ``bitrev9(i)``.

For each stage pair *p* = 0..3, with block length *L* = 512 / 4^p and quarter
*Q* = L/4, applied to every block of *L* elements (index *r* = 0..L-1 within a block):

1. BF2I: for r < L/2, ``(v[r], v[r+L/2]) <- (S(v[r] + v[r+L/2]), S(v[r] - v[r+L/2]))``.
2. BF2II: within each half of the block (index *h* = 0..L/2-1 within the half), for
   h < Q, with ``b = v[h+Q]`` replaced by ``-j*b = (b.im, -b.re)`` in the second half
   only: ``(v[h], v[h+Q]) <- (S(v[h] + b), S(v[h] - b))``.
3. Twiddle: element *r* of the block is multiplied by ``T(L, e)`` with
   ``e = (r mod Q) * k``, where *k* is 0, 2, 1, 3 for ``r div Q`` = 0, 1, 2, 3.

Stage 8 is one more BF2I with *L* = 2 and no twiddle.

``S`` is the butterfly's scaling, applied to real and imaginary parts alike. The
forward transform halves at every stage, so a full-scale tone can never overflow.
It rounds halves to even, because rounding them up adds a quarter of an LSB at every
stage, and the nine stages together leave a bias in every bin that the inverse
transform turns into an impulse at each frame start::

    S_forward(u) = sat((u >> 1) + (u & (u >> 1) & 1), W)

The twiddle table holds ``T(L, e) = c + j*s`` for L = 512, 128, 32 and 8, with::

    c = round(cos(2*pi*e/L) * 2^(W-2)),   s = round(-sin(2*pi*e/L) * 2^(W-2))

and the product of ``x = xr + j*xi`` by a twiddle is::

    re = sat((xr*c - xi*s + 2^(W-3)) >> (W-2), W)
    im = sat((xr*s + xi*c + 2^(W-3)) >> (W-2), W)

Inverse FFT
~~~~~~~~~~~

The inverse is the same module with ``INVERSE = 1``. It negates the imaginary part of
each input (``sat(-v, W)``), runs the nine stages above with
``S_inverse(u) = sat(u, W)`` (no scaling, since the forward transform already divided
by 512), and negates the imaginary part of each output in the same way. Its input is
in natural bin order and its output is in bit-reversed time order.

Log power
~~~~~~~~~

For a bin ``X = (I, Q)``, ``P = I^2 + Q^2`` (unsigned, 2W bits). The log power is
16 bits, in units of 1/1024 octave of power (0.00294 dB, so 3 dB is 1,020.5 units
and 10 dB is 3,402 units)::

    if P == 0:  LP = 0
    else:       e = floor(log2(P));  m = (floor(P * 2^10 / 2^e)) - 1024
                LP = 1024*e + min(1023, round(1024 * log2(1 + (m + 0.5)/1024)))

Background and flagging
~~~~~~~~~~~~~~~~~~~~~~~

Bin indices wrap, so bin 511 neighbours bin 0. For frame *f*, with ``LP_f[b]`` its log
power:

* The recorded value is peak-suppressed,
  ``R_f[b] = min(65535, min(LP_f[b-3], LP_f[b], LP_f[b+3]) + 1623)``. A steady
  carrier on a bin centre fills bins b-1 to b+1 of every spectrum; recording raw power
  would let it fill 15 of the median's 25 values and set its own background. The sine
  window's response three bins away is 31 dB down, so the minimum keeps the carrier's
  bins near the noise. The offset, log2(3) in log-power units (4.77 dB), removes the
  minimum's bias on noise: the power of a noise bin is exponentially distributed, and
  the lowest of three has a third of the mean, so without it the background would sit
  4.77 dB low and a 10 dB threshold would flag about 12% of noise bins.
* The background ``B_f[b]`` is the median (13th smallest) of the 25 values
  ``R_s[b+d]``, d = -2..2, over the five spectra *s* of the read set.
* Bin *b* is flagged when flagging is active in frame *f* and
  ``LP_f[b] > B_f[b] + THRESHOLD`` (17-bit sum, no wrap).
* A flagged bin is replaced by zero (I and Q) on its way to the inverse FFT.

Recording and the read set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Six history banks hold the read set (at most five spectra) and one write bank. Frame
*f* is recorded when the recording counter is zero at its start; the counter then
reloads with ``max(2, I) - 1``, where *I* is the interval of the configuration taken
at the start of *f* (the one that applies from *f+1*), and otherwise counts down by
one each frame. A reset, a schedule restart or a history clear sets the counter to zero, so the
first frame after it is recorded.

A spectrum recorded in frame *f* joins the read set at the start of frame *f+2*: the
oldest spectrum retires and its bank becomes the write bank. The written bank is
therefore never read in the frame that writes it, and a retired bank is written only
after its last read. The join count (0 to 5) counts spectra that have joined since
the last reset, restart or clear, saturating at 5. Flagging is active in frame *f*
when flagging is enabled in the applied configuration and the join count is 5 at the
start of *f*. A history clear also cancels a join that is still pending, so a
spectrum recorded before the clear never counts.

With an interval of 2 after a clear, spectra are recorded in frames 0, 2, 4, 6 and 8
(counting from the clear), the fifth joins at frame 10, and frame 10 is the first that
can be flagged.

Flag state
~~~~~~~~~~

The flag state memory holds one word per bin: bit 15 is the bin's flag in the last
judged frame, and bits 14:0 count the frames in which the bin was flagged, saturating
at 32,767. The word is read and written back for every bin of every frame; bit 15 is
written as 0 while flagging is not active. Reset and schedule restart clear every
word (the memory is masked until its first full frame is written). A history clear
leaves it alone. The number of flagged bins in each frame (0 to 512) is sent to the
``hclk`` domain with the frame's statistics.

Overlap-add
~~~~~~~~~~~

For frame *m*, ``u_m[n]`` is the inverse FFT's output for time index *n* (I and Q),
and ``g_m[n] = (u_m[n] * w[n] + 2^(W-1)) >> W``. Output sample *t*, with
``t = 256m + n``, n = 0..255, is::

    y[t] = sat(g_m[n + 256] + g_(m+1)[n], W) * 2^(16-W)

The sine window satisfies w[n]^2 + w[n+256]^2 = 2^(2W) up to rounding, so with no
flagged bins *y* equals *x* within the rounding of the transforms.

Configuration in the clk domain
-------------------------------

The ``hclk`` side sends a configuration snapshot (flag enable, threshold, interval,
history clear and the outstanding probe) over a four-phase handshake whenever one of
them changes, after either reset, and when it sees the ``clk`` side come out of
reset. A write reaches the ``clk`` side within 13 ``hclk`` cycles, with a snapshot
already in flight. The ``clk`` side keeps the newest snapshot that has arrived, and
any history clear that arrived since the last boundary, and takes them at the start
of the next judged frame *j*; they apply from frame *j+1*. A history clear taken at
*j* empties the history at the start of *j+1*. After ``rst_n`` the ``clk`` side has no
configuration, and flagging stays off until a snapshot has arrived and applied.
Until then it records and judges with the reset values of THRESHOLD (0x0D4A) and
RECORD_INTERVAL (8).

For the testbench: a register write that completes within 300 ``clk`` cycles after
FRAME_STATS first shows frame *k* is taken at the start of frame *k+2* and applies
from frame *k+3*.

The median pipeline's clock gate is open in frame *j* when flagging is enabled in
the configuration taken at *j*, applied in *j*, or applied in *j-1*. It therefore
opens one frame before flagging takes effect and closes one frame after it stops, so
no bin is judged against a stale pipeline stage.

Probe
~~~~~

Every PROBE write starts a new request for a bin, even for the bin of the request
that it replaces. The request takes the next 2-bit tag when the first snapshot that
carries it is loaded, and every later snapshot carries the same tag until its result
is accepted. When the ``clk`` side takes a snapshot with another tag or bin, or with
no request, it drops every result that it has captured and not yet sent and arms the
new request, if any. It captures the bin's flag-state word as written back in the
next frame that judges the bin, and returns the word with its bin and tag in the next
statistics message. A snapshot that carries the armed request again leaves it alone,
so a request is captured once. The ``hclk`` side accepts a result only if its tag is
that of the latest request sent since ``hresetn`` and its bin that of the outstanding
request, and never in the cycle of a PROBE write.

A result captured for an earlier request can then answer a new one only in the few
cycles between the PROBE write and the load of its snapshot (interface
specification, Requests that meet). When that snapshot arrives, the ``clk`` side has
dropped what it held, and a message already in flight reaches the ``hclk`` side within
one synchronizer delay, before another snapshot can be loaded, which takes two
crossings each way. So the 2-bit tag never comes round to the tag of a result still
in flight. After ``hresetn`` the first snapshot carries no request (a
PROBE write in the first cycle is performed as that snapshot is loaded), so the
``clk`` side drops every result of the old requests before any new one is sent, and
no result is accepted until one has been sent. The request stays in every snapshot
until its result is accepted, so a ``clk``-side reset re-arms it.

Units and pipeline
------------------

Every unit streams one bin or one sample per ``clk`` cycle, and a new frame starts
every 512 cycles. Units pass a one-cycle ``start`` pulse with the first element of
each frame, and the data of the following 511 cycles belongs to the same frame. A
one-cycle ``restart`` pulse, from the framer, clears the control state of every unit.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_framer``
     - ``input_framer``
     - input capture, cadence check, frame schedule, circular sample buffer, analysis window
   * - ``u_fft_fwd``
     - ``fft_sdf``
     - forward FFT, natural order in, bit-reversed out
   * - ``u_reorder``
     - ``bin_reorder``
     - two single-port banks, bit-reversed in, natural order out
   * - ``u_logpow``
     - ``log_power``
     - power and log2
   * - ``u_history``
     - ``history_banks``
     - six banks, rotation, recording interval, five-bin windows
   * - ``u_median``
     - ``median25``
     - pipelined median of 25 values
   * - ``u_flagger``
     - ``flagger``
     - compare, flag state, zero mux, flag count, probe capture
   * - ``u_fft_inv``
     - ``fft_sdf``
     - inverse FFT
   * - ``u_overlap``
     - ``overlap_add``
     - synthesis window, overlap-add, output registers
   * - ``u_regs``
     - ``ahb_regs``
     - AHB-Lite slave, registers, interrupt
   * - ``u_config_sync``, ``u_status_sync``
     - ``config_sync``, ``status_sync``
     - four-phase handshakes between ``hclk`` and ``clk``

The framer starts reading frame *m* at cycle *c0 + 512m + 3*, once the second half
has begun to arrive and three cycles after sample 256 of the frame, so that the last
sample has been written before it is read (the two-port macro has no write-through).
The frame buffer is read once at full rate.

The south band judges frame *j* in natural bin order. The history banks are read in
the order 510, 511, 0 to 509, and bins 510, 511, 0 and 1 of each read bank are held
in registers for the first and last windows, so each bank is read exactly once per
frame. The history read runs ahead of the judged bin by four bins plus the median
pipeline depth (two for the window's half width, one for the SRAM read and one for
the window register), and each bin is read from its reorder bank once, late enough that it
waits in registers only through the log power and compare stages.

The overlap-add store keeps, for each of the 256 output positions of a frame, first
the windowed second half of frame *m* and then the sum with the first half of frame
*m+1*, in two areas of 256 words that alternate between frames. Output reads and the
reads of the stored half share the read port on alternate cycles. The first half of a
frame arrives in bit-reversed order, so position 15 comes as element 480, and output
slot *n* of a frame can only be read 459 + 2n cycles after the frame's first element
(450 for that arrival order and 9 of pipeline). A fixed word for each position would
then be overwritten by the second half of the frame after next before its output is
read, so each area switches its word order between position order and arrival order
on every reuse, and a new second half takes exactly the words that the output has
just freed.

Latency
~~~~~~~

The latency from an input slot to its output slot is constant, **L = 2,559 cycles**
(20.5 us), against a limit of 4,096. Take the first sample of a frame's first half
(n = 0); every later sample of that half arrives 2n cycles later and leaves 2n cycles
later, so its latency is the same.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - to the start of the frame read (sample 256 of the frame plus 3 cycles)
     - 515
   * - frame buffer read and analysis window, to ``frame_start``
     - 4
   * - forward FFT, 511 of fill and 19 of pipeline (FFT_LATENCY)
     - 530
   * - reorder (512), log power, median and compare, to ``cleaned_start``
     - 521
   * - inverse FFT
     - 530
   * - overlap-add, from the frame's first element to output slot 0 (450 for the
       bit-reversed arrival and 9 of pipeline)
     - 459
   * - total
     - 2,559

Clocks, resets and modes
------------------------

``clk`` (8 ns) runs the whole datapath and ``hclk`` (20 ns) the AHB-Lite slave and
register file. The clocks are asynchronous. In the ``shift`` mode both clocks run at
40 ns from the tester, and ``scan_en`` and ``test_mode`` are 1.

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are
active low, asserted asynchronously, and released through a two-stage synchronizer
in their own domain. In ``test_mode`` the synchronizer is bypassed.

A reset ends for its domain at the second rising edge of the domain's clock after
the pin rises; the first edge at which the logic accepts anything is the third. For
the stream that means the first ``in_valid`` that can become slot 0 is the one sampled
at the third ``clk`` edge after ``rst_n`` rises; a valid before it is ignored. The
AHB-Lite slave, instead, holds a transfer taken in those cycles (see below).

What each reset does alone:

* ``rst_n``: the datapath stops, ``out_valid`` falls at once and ``out_i``/``out_q``
  go to zero; the history, the flag state and the frame schedule are cleared; the
  ``clk`` side forgets its configuration and the armed probe. The registers keep
  their values. After release the ``clk`` side raises its alive signal, the
  ``hclk`` side sends a fresh snapshot (with any outstanding probe), and the next
  ``in_valid`` starts a new schedule.
* ``hresetn``: every register returns to its reset value, sticky status and the
  outstanding probe are cleared, and the interrupt falls. The datapath keeps
  running on its applied configuration until the snapshot of the reset values,
  sent after release, is taken. A statistics message in flight is completed by the
  ``clk`` side and dropped or accepted after release.

Every handshake payload sits in flops without reset, loaded only when a request
starts, so a reset of the sending side never changes data that the other side may be
sampling. A handshake cut by either reset recovers on its own: the sender raises a
new request only when both request and synchronized acknowledge are low.

Minimum reset length: each reset must stay low for at least 10 ``hclk`` periods
(200 ns, or 25 ``clk`` periods) with both clocks running. That covers the two-stage
synchronizer of either domain, the receiver's synchronizer and capture of a request
that was in flight (at most three ``hclk`` cycles), and one full four-phase handshake
of the slower clock (about 8 ``hclk`` cycles), so the other side always sees the
reset and finishes a transfer on stable data.

The AHB-Lite slave captures each address phase in flops without reset, clocked by
the free ``hclk``. A transfer whose address phase is captured while the internal
``hclk`` reset is still asserted gets ``hreadyout`` low until the reset has ended,
and is then performed, so an access in the first cycle after ``hresetn`` rises is
neither lost nor accepted during reset. Before the first ``hclk`` edge those flops
still hold their power-up state, so a flop cleared by ``hresetn`` itself and set by
the first edge after it rises keeps ``hreadyout`` high from the moment ``hresetn`` is
asserted, as AHB-Lite asks of every slave in reset. That flop must see the release
of ``hresetn`` by the next ``hclk`` edge and must never go metastable, where a stage
of the reset synchronizer may. AHB-Lite releases ``hresetn`` from an ``hclk``
register, so the release is timed as an AHB-Lite input with the budget of 10 ns, and
recovery and removal are checked against ``hclk`` at every flop that ``hresetn``
clears, at every corner. ``rst_n`` needs no relation to ``clk`` and keeps an 8.0 ns
bound from the pin to its synchronizer.

Clock gates sit behind the ``clock_gate`` wrapper on ``sg13g2_slgcp_1``, with the
test enable on ``scan_en``. They gate the input and output data registers (active
every other cycle), the register file, the median pipeline and each word of the FFT
delay lines of depth 32, 16 and 8, 119 gates in all. The valid flops at
both ports run on the free clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_framer/u_frame_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - circular sample buffer
   * - ``u_fft_fwd/u_delay256``, ``u_delay128``, ``u_delay64``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - delay lines of stages 1 to 3
   * - ``u_reorder/u_bank0``, ``u_bank1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - bins wait here while they are judged
   * - ``u_history/u_bank0`` to ``u_bank5``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - history spectra
   * - ``u_flagger/u_state_ram``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - flag state
   * - ``u_fft_inv/u_delay256``, ``u_delay128``, ``u_delay64``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - delay lines of stages 1 to 3
   * - ``u_overlap/u_ola_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - overlap-add store

Each macro sits behind a wrapper with its BIST inputs tied off and ``A_DLY`` and
``B_DLY`` tied to 1. Two-port wrappers write on port A and read on port B. The
single-port wrapper asserts that no cycle both reads and writes. Delay lines shorter
than 64 are flops: those of depth 32, 16 and 8 circular buffers of words with a clock
gate each (Power), those of depth 4, 2 and 1 shift registers. No function depends on a memory's contents after reset.

At the slow corner the read data of a 2P 512x32 arrives 6.6 ns after its clock. With
240 ps of uncertainty, 5% derate and a scan flop's setup, that leaves 0.47 ns for
wire and skew with ideal clocks (the Floorplan section's read budget), so every read
data bit goes straight into one flop at the macro's pin edge, and the 26 macro clock
pins lead the register tree by 0.4 ns at the slow corner.

Size
----

At ``DATAPATH_WIDTH`` = 16, the widest accepted, the block's function has 96,266
placed cells and 17 macros in release 1.4 (run r24), and had 98,792 in release 1.3
(run r23). Synthesis gives 81,343 cells, 10,168 of them flops, of which the layout
keeps 78,772 (release 1.3: 84,165 cells and 11,608 flops). Release 1.4 has 1,440
flops fewer (Area). Release 1.3's circular delay
lines (Power) account for most of the growth from release 1.2, which had 87,672
function cells (run r20) from 75,810 synthesized cells and 11,455 flops; release 1.1
had 87,617 (run r17) and release 1.0 87,204 (run r15). Beside the function, the base
carries 2,003 spare cells with 666 tie cells of their own (Spare cells) and 38,868
decap cells (Decoupling capacitance). Placed cells are counted as sign-off's
placement check counts them, as every instance of the routed DEF except fill, decap
and macros, so the spare cells and the antenna diodes count: 98,935 in release 1.4
(r24) and 101,422 in release 1.3 (r23).
Sign-off's size check reads the synthesized netlist instead.

The first plan had about 110,000 placed cells. Its unit estimates (97,500 in all)
shared out the requirements' proportions, half of the block for the two FFTs and a
sixth for the median network, and it allowed 12,500 cells for scan, clock tree and
repair buffers, for about 14,000 ``clk`` flops and 600 ``hclk`` flops. The layout's
additions, 11,862 cells net in release 1.2 (11,807 in release 1.1 and 11,394 in
release 1.0), stayed within that allowance; the spare cells and their ties, 2,358
more, are not counted in it. The shortfall lies in the units, which in release 1.2
synthesized to 21,690 cells fewer than their estimates:

* The median network has 12,086 cells against 18,000. It is a selection network of
  103 compare-exchange cells pruned to the median output, with 2,048 flops in its 10
  stages (1,136 in 5 from release 1.4, Area).
* Each FFT has 23,886 or 23,842 cells against 27,000. Of these, 3,334 are flops for
  the pipeline and the delay lines shorter than 64 words.
* The framer, reorder, log power, flagger, overlap-add and register file came to
  between 15% and 73% of their estimates, 10,070 cells short in all. The bin reorder
  (308 cells) and the flagger (832) keep all their data in SRAM. The history banks and
  the crossings came out 465 cells over.
* The design had 11,455 flops, 11,235 on ``clk`` and 220 on ``hclk``.

The datapath cannot go wider than 16 bits, and no cell is added to reach a size, so
the plan takes the design's own count. It replaces the interim estimate of 90,000 to
95,000 placed cells that was made from the first placement (run r03). In release 1.2
the FFTs held 61% of the placed cells and the median network 15%.

The tables below come from the routed layout of release 1.5 (run r26) and its
synthesized netlist, and were generated by scripts/gen_size_table.py. Synthesis flattens the design, so a gate carries no unit
in its name. The script gives every cell but a flop or a macro to the unit whose flops
and macros its fan-out reaches, or else to the unit whose flops and macros feed it.
Cells that neither rule gives one unit are shared. These are the trunks of the clock
and scan enable trees, ties and buffers that serve flops of two neighbouring units,
and the antenna diodes. The row of the reset synchronizers also holds the buffer trees
of both resets.

Logic is the synthesized gates and buffers that the layout keeps. The ties hold the
macros' unused inputs (BIST, byte masks, the read port's data inputs and the delay
selects), one tie per pin or 2,722 in all, and the reset pins of the 9,177 flops that
have no reset (10,617 in release 1.3), up to 8 flops per tie. The clock tree includes the 119 clock gates (the 7 of release 1.2 and the 112 word
gates of the delay lines) and the designed trunk's buffers, taps and pads.
Repair is the buffers, delay cells and remapped gates that electrical, setup and hold
repair insert. The estimates in the second table are the first plan's.

.. Generated by scripts/gen_size_table.py from the routed DEF and the synthesized netlist

.. list-table::
   :header-rows: 1

   * - unit
     - logic
     - ties
     - flops
     - clock tree
     - scan enable
     - repair
     - port buffers
     - antenna diodes
     - placed
   * - ``u_framer``
     - 3,052
     - 224
     - 226
     - 64
     - 35
     - 281
     -
     -
     - 3,882
   * - ``u_fft_fwd``
     - 23,067
     - 1,130
     - 3,138
     - 1,203
     - 662
     - 2,821
     -
     -
     - 32,021
   * - ``u_reorder``
     - 152
     - 230
     - 145
     - 27
     - 21
     - 142
     -
     -
     - 717
   * - ``u_logpow``
     - 2,007
     - 20
     - 259
     - 28
     - 29
     - 153
     -
     -
     - 2,496
   * - ``u_history``
     - 2,810
     - 481
     - 1,176
     - 246
     - 198
     - 495
     -
     -
     - 5,406
   * - ``u_median``
     - 9,682
     - 132
     - 1,136
     - 202
     - 227
     - 143
     -
     -
     - 11,522
   * - ``u_flagger``
     - 588
     - 149
     - 226
     - 48
     - 28
     - 172
     -
     -
     - 1,211
   * - ``u_fft_inv``
     - 23,031
     - 1,114
     - 3,138
     - 1,164
     - 622
     - 2,564
     -
     -
     - 31,633
   * - ``u_overlap``
     - 3,252
     - 238
     - 327
     - 71
     - 58
     - 320
     -
     -
     - 4,266
   * - ``u_regs``
     - 310
     - 1
     - 117
     - 43
     - 11
     - 53
     -
     -
     - 535
   * - ``u_config_sync``, ``u_status_sync``
     - 507
     - 10
     - 278
     - 53
     - 36
     - 44
     -
     -
     - 928
   * - ``u_clk_reset``, ``u_hclk_reset``
     - 2
     -
     - 4
     - 1
     -
     - 178
     -
     -
     - 185
   * - shared by several units
     - 100
     - 156
     -
     - 454
     - 413
     - 30
     -
     - 1
     - 1,154
   * - ports
     -
     -
     -
     -
     -
     -
     - 142
     -
     - 142
   * - total
     - 68,560
     - 3,885
     - 10,170
     - 3,604
     - 2,340
     - 7,396
     - 142
     - 1
     - 96,098

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - synthesized
     - placed
   * - ``u_framer``
     - 5,000
     - 3,360
     - 3,882
   * - ``u_fft_fwd``
     - 27,000
     - 27,467
     - 32,021
   * - ``u_reorder``
     - 2,000
     - 306
     - 717
   * - ``u_logpow``
     - 4,000
     - 2,346
     - 2,496
   * - ``u_history``
     - 4,000
     - 4,118
     - 5,406
   * - ``u_median``
     - 18,000
     - 10,934
     - 11,522
   * - ``u_flagger``
     - 3,000
     - 837
     - 1,211
   * - ``u_fft_inv``
     - 27,000
     - 27,228
     - 31,633
   * - ``u_overlap``
     - 5,000
     - 3,675
     - 4,266
   * - ``u_regs``
     - 2,000
     - 447
     - 535
   * - ``u_config_sync``, ``u_status_sync``
     - 500
     - 815
     - 928
   * - ``u_clk_reset``, ``u_hclk_reset``
     -
     - 6
     - 185
   * - shared by several units
     -
     - 118
     - 1,154
   * - ports
     -
     -
     - 142
   * - scan, clock tree and repair buffers
     - 12,500
     -
     -
   * - total
     - 110,000
     - 81,657
     - 96,098

The spare cells (Spare cells) and the decap cells (Decoupling capacitance) are counted
apart from the units. The spare cells by kind and group, with the tie cells that
hold their inputs:

.. Generated by scripts/gen_size_table.py from the routed DEF and the synthesized netlist

.. list-table::
   :header-rows: 1

   * - spare cell
     - ``flag_compare`` pool
     - ``flag_state`` pool
     - ``register_file`` pool
     - 113 islands
     - total
   * - ``sg13g2_a21oi_1``
     - 14
     -
     - 8
     - 113
     - 135
   * - ``sg13g2_buf_2``
     - 24
     - 2
     - 4
     - 113
     - 143
   * - ``sg13g2_buf_8``
     - 44
     - 3
     - 4
     - 113
     - 164
   * - ``sg13g2_dlygate4sd3_1``
     - 4
     - 2
     - 4
     - 113
     - 123
   * - ``sg13g2_inv_1``
     - 28
     - 4
     - 26
     - 113
     - 171
   * - ``sg13g2_mux2_1``
     - 2
     - 2
     - 2
     - 113
     - 119
   * - ``sg13g2_nand2_1``
     - 26
     - 4
     - 16
     - 113
     - 159
   * - ``sg13g2_nand3_1``
     - 16
     -
     - 18
     - 113
     - 147
   * - ``sg13g2_nor2_1``
     - 42
     - 4
     - 28
     - 113
     - 187
   * - ``sg13g2_nor3_1``
     - 18
     -
     - 12
     - 113
     - 143
   * - ``sg13g2_o21ai_1``
     - 16
     -
     - 8
     - 113
     - 137
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 4
     - 6
     - 123
     - 135
   * - ``sg13g2_xnor2_1``
     - 4
     -
     - 2
     - 113
     - 119
   * - ``sg13g2_xor2_1``
     - 6
     -
     - 2
     - 113
     - 121
   * - cells
     - 246
     - 25
     - 140
     - 1,592
     - 2,003
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - 1
     - 113
     - 116
   * - ``sg13g2_tielo``
     - 57
     - 5
     - 36
     - 452
     - 550
   * - ties
     - 58
     - 6
     - 37
     - 565
     - 666
   * - total
     - 304
     - 31
     - 177
     - 2,157
     - 2,669

The decap cells:

.. Generated by scripts/gen_size_table.py from the routed DEF and the synthesized netlist

.. list-table::
   :header-rows: 1

   * - decap cell
     - placed
     - area (um2)
   * - ``sg13g2_decap_4``
     - 6,632
     - 48,132
   * - ``sg13g2_decap_8``
     - 32,182
     - 408,737
   * - total
     - 38,814
     - 456,870

All placed cells but fill, by what they are for:

.. Generated by scripts/gen_size_table.py from the routed DEF and the synthesized netlist

.. list-table::
   :header-rows: 1

   * - placed cells
     - count
     - area (um2)
   * - function cells
     - 96,098
     - 1,488,167
   * - spare cells with their ties
     - 2,669
     - 34,764
   * - decap cells
     - 38,814
     - 456,870
   * - total
     - 137,581
     - 1,979,801

Area
----

The floorplan's starting utilization counts the cells from synthesis, the area that
scan adds to their flops and the macros, over the frozen core of 4,694,041 um2 (468
rows of 5,528 sites). The requirements ask for 58% at most, which leaves 2,722,544
um2. Release 1.3 filled 59.74% (run r23), 81,450 um2 too much, because its circular
delay lines (Power) added 78,000 um2 of cells. The core was frozen at RTL freeze
from r03's figures, which fill it to 58.10%: 468 rows of 5,528 sites are the whole
rows and sites nearest to 58% at a width that the macro rows need (Floorplan).
Release 1.4 takes the area back out, mostly out of the flops.

**Budget of release 1.3.** The floorplan report of run r23, shared out by unit
with the rule of the size tables (a gate goes to the unit whose flops and macros it
drives, else to the one that feeds it). A flop counts at its scan cell's area, 63.5
um2 for ``sdfrbpq_1``, of which 14.5 um2 is the scan increase.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - logic
     - macros
     - total
   * - ``u_fft_fwd``
     - 216,059
     - 231,378
     - 288,800
     - 736,236
   * - ``u_fft_inv``
     - 216,081
     - 230,755
     - 288,800
     - 735,636
   * - ``u_history``
     - 74,681
     - 25,371
     - 271,856
     - 371,907
   * - ``u_median``
     - 130,056
     - 85,311
     -
     - 215,367
   * - ``u_overlap``
     - 20,773
     - 31,516
     - 150,650
     - 202,939
   * - ``u_framer``
     - 14,354
     - 29,566
     - 150,650
     - 194,570
   * - ``u_reorder``
     - 9,210
     - 1,368
     - 159,440
     - 170,018
   * - ``u_flagger``
     - 14,034
     - 5,463
     - 88,482
     - 107,979
   * - other units and shared cells
     - 40,896
     - 28,445
     -
     - 69,341
   * - total
     - 736,144
     - 669,172
     - 1,398,677
     - 2,803,994

The flops hold 736,144 um2 of the 1,405,316 um2 of standard cells, more than half,
so they were the first place to look. Logic is dominated by the FFTs' twiddle
multipliers and delay-line read multiplexers and by the median's comparators, all
of which the datapath needs at 16 bits.

**Changes.** Release 1.4 makes two changes to the RTL. Neither changes the
function, the latency or a port. Both were judged by synthesis first (the areas
below, against 1,236,709 um2 of cells and 11,608 registers for release 1.3's RTL
with the same script) and then on a full layout (run r24).

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - floorplan area
     - cost
   * - median network in 5 stages of three levels (below)
     - 2,048 to 1,136
     - -60,350 um2
     - the history read starts 5 cycles later, and each stage has three levels of
       compare-exchange in a cycle
   * - twiddle products summed and rounded before the register (below)
     - 744 to 216 in the six multipliers
     - -43,834 um2
     - two 16 by 16 bit products and their sum in one cycle
   * - total, with synthesis's own spread in the other units (+2,799 um2)
     - 11,591 to 10,151 in the floorplan's count
     - -101,385 um2
     -

**The median network.** The network of 103 compare-exchange cells has 15 levels.
Release 1.3 registered it after level 1 and then after every second level, 10
stages at a latency of 10 cycles, the last two only delaying the median. A stage
register holds every lane that a later level still reads, and the lanes die off
slowly: 25 lanes are live after levels 1 to 3, then 24, 23, 22, 20, 19, 15, 13, 13,
8, 4, 2 and 1. Stage *s* now ends at level floor(15 *s* / 5), that is after levels 3,
6, 9, 12 and 15, where 25, 22, 15, 8 and 1 lanes are live, so the network holds 71
lanes of 16 bits (1,136 flops) where it held 128 (2,048). The options that synthesis
was asked for:

.. list-table::
   :header-rows: 1

   * - latency
     - levels after which a stage is registered
     - flops
     - cells from synthesis
     - estimate's spare time
   * - 10 (release 1.3)
     - 1, 3, 5, 7, 9, 11, 13, 15, 15, 15
     - 2,048
     - 1,236,709 um2
     - 0.03 ns
   * - 6
     - 1, 4, 7, 10, 13, 15
     - 1,392
     - 1,200,737 um2
     - 0.01 ns
   * - 5
     - 1, 5, 9, 13, 15
     - 1,088
     - 1,190,245 um2
     - 0.007 ns, on a median stage
   * - 5 (taken)
     - 3, 6, 9, 12, 15
     - 1,136
     - 1,190,340 um2
     - 0.04 ns
   * - 4
     - 1, 6, 11, 15
     - 976
     - 1,199,340 um2
     - 0.01 ns
   * - 4
     - 3, 7, 11, 15
     - 944
     - 1,187,518 um2
     - 0.003 ns, on a median stage
   * - 4
     - 4, 8, 12, 15
     - 832
     - 1,185,296 um2
     - 0.004 ns, on a median stage

Synthesis trades all spare time for area, so a stage that gets more levels gets
faster and larger comparators. At four or five levels a stage the logic grew by up
to 15,000 um2 (latency 4), and the median's stages became the latest paths of the
block. Three levels a stage gives nearly the same area with the median off
the latest paths. The first stage now takes three levels after the long wires from
the history windows. In release 1.3's layout the slowest median stage (two levels of
logic that synthesis had made small) kept 0.68 ns at the slow corner on the flow's
extraction. Run r24 gives the three-level stages their own figures (below).

The history read leads the judged bin by four bins plus the median's latency
(Units and pipeline), so ``history_banks`` derives its schedule from
``MEDIAN_LATENCY``. Its phase counts cycles from the spectrum's ``spectrum_start``
(phase 0), and bin 0 reaches the compare at phase 520 (``JUDGE_DELAY``). The read
of bin 510, the first of bin 0's window, comes 7 + ``MEDIAN_LATENCY`` cycles ahead of
that compare, at phase 508, and the frame boundary one cycle before it, at 520 - 5 -
8 = 507. The judged frame's settings go to the flagger with the median of bin 0,
when the read address reaches 510 + 6 + 5 = 521, that is 9 of the pass, 4 + 5 bins
ahead of the judged one. Each median then reaches the compare in
the same cycle as its bin did before, and the latency stays at 2,559 cycles. The
median pipeline's clock gate and its enable rule are unchanged. The median's unit
test runs at the new latency, and the history unit test checks every window and the
band's latency of 521 cycles against the model.

**The twiddle multipliers.** Each of the six twiddle multipliers (block lengths
512, 128 and 32 in both FFTs) registered its four 31-bit products in the first
cycle and formed the sums, the rounding and the saturation in the second: 124 flops
for the products at *W* = 16. It now forms, in the first cycle, ``xr*c - xi*s +
2^(W-3)`` and ``xr*s + xi*c + 2^(W-3)`` in 2\ *W* bits, which is exact since each
product is at most 2^(2W-3) in magnitude, and registers them shifted right by *W* - 2
and cut to *W* + 2 bits, as the second cycle did before. The second cycle saturates to
*W* bits. At *W* = 16 that is 32-bit sums, a shift by 14 and 18-bit registers. The arithmetic of the
Forward FFT section is unchanged bit for bit, the multiplier keeps its latency of
two cycles, and the twiddle table is still read one cycle ahead of its sample. That
leaves 2 (*W* + 2) flops for the sums, 36 at *W* = 16 and 88 fewer in each
multiplier. The block-length-8 rotation (``fft_twiddle8``) has no multiplier and is unchanged.

**Candidates weighed and not taken.**

- The circular delay lines' AND on every bit of every word's write data (3,584
  gates). A gate for each group of 8, 4 and 4 words (depths 32, 16 and 8) and a
  registered group select, decoded from the next position like the word select,
  synthesized to 26,517 um2 less (640 gates and 20 more flops). Each group then sees
  the write data for as many cycles as it has words, which by the count of words
  held still keeps about three quarters of the 7.1 mW saving and gives about 1.7 mW
  back (an estimate, no power run). The two changes above reach the goal with 19,935
  um2 to spare, so the lines keep a gate for each word.
- The FFT butterflies' output registers (32 flops each, one a stage, nine in each
  FFT): each one sits in the feedback loop of its stage or sets the lag of the next
  stage's control, and removing one changes the FFT's latency, which the framer
  would then have to absorb. The twiddle change takes out 528 flops, against 64 for
  one butterfly register in each FFT, without touching the loop.
- A narrower datapath: it costs suppression depth (design review, P1), so it is
  not an area recovery.
- Ties, spares and repair buffers: the starting utilization does not count them.

**Release 1.4 (run r24).** The floorplan report of the changed RTL's layout,
against release 1.3's:

.. list-table::
   :header-rows: 1

   * - floorplan report line
     - release 1.3 (r23)
     - release 1.4 (r24)
   * - cells from synthesis
     - 1,237,070.6 um2
     - 1,156,587.5 um2
   * - scan increase
     - 168,245.7 um2 (11,591 flops)
     - 147,343.8 um2 (10,151 flops)
   * - macros
     - 1,398,677.3 um2
     - 1,398,677.3 um2
   * - total
     - 2,803,993.6 um2
     - 2,702,608.6 um2
   * - utilization of the 4,694,041 um2 core
     - 59.74%
     - 57.58%, 19,935 um2 under 58%

The median's share fell from 215,367 to 155,017 um2 and the FFTs' from 1,471,872 to
1,428,038 um2. The placed cells by class (scripts/gen_size_table.py ``--area`` on
the routed DEF of each run; flops at their scan cell's area; r24's second layout,
attempt b, which the release builds):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (r23)
     - release 1.4 (r24)
   * - flops of the function
     - 736,673 um2
     - 645,391 um2
   * - logic
     - 643,545 um2
     - 634,817 um2
   * - ties
     - 29,488 um2
     - 28,166 um2
   * - clock tree (gates, designed trunk, tree buffers)
     - 90,943 um2
     - 85,957 um2
   * - scan enable tree
     - 22,854 um2
     - 22,854 um2
   * - repair buffers
     - 56,789 um2
     - 65,440 um2
   * - port buffers and antenna diodes
     - 1,388 um2
     - 1,307 um2
   * - spare cells with their ties
     - 34,196 um2
     - 34,764 um2
   * - decap cells
     - 456,053 um2
     - 456,962 um2
   * - total
     - 2,071,929 um2
     - 1,975,658 um2

Repair grew by 8,700 um2, 8,700 of it in the FFTs. By the repair's own names in the
routed DEF, fanout buffers went from 1,650 to 2,551 (+7,000 um2) and gates that
setup repair remapped from 822 to 1,585 (+7,100 um2), while hold buffers went from
1,645 to 1,297 and rebuffered nets from 2,217 to 1,625 (-6,000 um2 together). Which
FFT nets took them was not traced net by net. The first layout (attempt a) had lost
1,085 of the designed scan enable buffers to the timing repair after the clock
tree, which buffered their loads again under its own names; the stitch stage now
makes the tree's buffers ``dont_touch`` (Scan and clock trees), and all 2,340 stay.
Decap keeps its 1,200 pF (38,868 cells, Decoupling capacitance) and the spare grid
finds room for 113 islands where it found 111.

Sign-off's figures of the same layout (an ``--only`` run of the timing, clock,
power and drop checks): setup +0.614 ns, hold +0.089 ns, ``clk`` skew 0.106 ns,
insertion delay 2.08 ns, 191.1 mW, static drop 0.29%. The median's stages keep 0.67
(the first, from the history windows), 0.98, 1.08, 0.97 and 0.96 ns at the slow
corner on the flow's extraction, and the twiddle multipliers' first cycle 0.67 ns.
The power by class, from sign-off's instance report with the classes of the Power
section:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 (r23)
     - release 1.4 (r24)
   * - flip-flops
     - 62.4 mW (11,723 cells)
     - 52.0 mW (10,286 cells)
   * - SRAM macros
     - 83.0 mW
     - 83.0 mW
   * - clock tree buffers and inverters
     - 22.0 mW
     - 19.9 mW
   * - combinational logic
     - 21.8 mW
     - 23.0 mW
   * - other buffers and inverters
     - 12.3 mW
     - 12.9 mW
   * - clock gates, ties, decap and fill
     - 0.4 mW
     - 0.4 mW
   * - total
     - 201.9 mW
     - 191.1 mW

The 912 median flops that went loaded every cycle, and the 528 twiddle flops took a
new product every cycle, so 1,440 fewer flops saved 10.4 mW, about 7 uW each, and
their clock leaves 2.1 mW. The wider comparators and the product trees added 1.2 mW
of logic.

Floorplan
---------

The outline is a 3:2 rectangle whose core is sized for 58% starting utilization:

.. list-table::
   :header-rows: 1

   * - item
     - figure (run r03)
   * - cells from synthesis
     - 1.162 mm2
   * - scan flops, added area
     - 0.166 mm2
   * - macros
     - 1.399 mm2
   * - total
     - 2.727 mm2
   * - core for 58%
     - 4.70 mm2, 2,653 x 1,769 um
   * - die
     - 2,688 x 1,792 um

The outline was fixed at RTL freeze and the limits hold it (at most 4,817,000 um2),
so later releases keep this core of 468 rows of 5,528 sites rather than size it
again. Release 1.3's circular delay lines (Power) added 78,000 um2 of cells, and
the same core then started at 59.7% (run r21). Release 1.4 takes 101,385 um2 back
out, 91,300 um2 of it in flops with their scan increase (Area), and starts at 57.58%
(run r24). Release 1.5's probe tag adds 19 flops, and the block starts at 57.63%
(1,158,859.1 + 147,619.6 + 1,398,677.3 um2, run r26).

Macros sit in three rows with their pin edges toward the logic, and neighbouring
macros share their 20 um halos, so channels are 20 um wide. The row lengths against
the 2,653 um core:

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - length
   * - top (R0, pins south; the two turned RAMs on the west and east edges)
     - frame buffer 220, fwd delay256 703, fwd delay128 703, inv delay256 703,
       overlap-add store 220
     - 2,549 + 3 channels of 20 + the AHB channel (44) = 2,653 um
   * - middle (MX, pins north; flag state R0, pins south)
     - fwd delay64 703, inv delay128 703, inv delay64 703, flag state 403
     - 2,512 + 2 channels of 20 + the bus gap (80) = 2,632 um
   * - bottom (MX, pins north)
     - reorder banks 2 x 417, history banks 6 x 237
     - 2,256 um, with channels of 57 um

The bottom row of the first plan held the flag state too: 2,659 um of macros alone,
more than the core at 58%. The flag state therefore stands at the east end of the
middle row, turned to face its pins south onto the flagger. The middle row's bus gap
carries the FFT output down and the cleaned bins up. The AHB-Lite, interrupt, scan
and ``hclk`` pins (103) use every Metal2 and Metal4 track of the 44 um channel in the
top row. The stream pins sit on the west and east edges below the turned RAMs, and
the south edge has no pins.

The median network sits above the history banks and the flagger below the flag state,
in regions held to three quarters of the average placement density (25.8% and 27.1%
against 44.8% in r03).

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps over the
upright macros (crossing their Metal4 supply pins) and TopMetal1 straps, which carry
the supply pins; TopMetal2 belongs to the chip.

SRAM read budget at the slow corner: the 2P 512x32 read data arrives 6.6 ns after the
clock (6.93 ns with the 5% derate), against 8 ns less 240 ps of uncertainty and a
scan flop's 0.36 ns setup, which leaves 0.47 ns with ideal clocks (r03's figures;
release 1.0 gave 6.98 ns and 0.41 ns, an error of 0.05 ns on the safe side). Each read
data bit goes straight into a flop that the placement pins beside the macro's pin, and
the macros' clock pins are tapped about 0.4 ns ahead of the register tree.

Scan and clock trees
--------------------

Every flop is a scan flop. Eight chains are stitched by location after placement,
its repair and the spare cells (Spare cells). Chains 0 to 6 share the ``clk`` flops
in strips of equal count, west to east, and chain 7 takes the ``hclk`` flops. With
the 119 spare ``clk`` flops these are 10,050 ``clk`` flops in strips of 1,435 or
1,436, and 236 ``hclk`` flops, in release 1.4 (r24); release 1.2 had 11,341 in strips
of 1,620 or 1,621 and 235 (r19), and release 1.1 11,235 and 220. Each chain runs down the west half of
its strip and back up the east half, so both of its ends face the scan pins on the
north edge. No chain crosses clocks, so none needs a lockup latch, and none ends on a
synchronizer's first stage. ``scan_en`` reaches the scan flops and the clock gates'
test enables through a buffer tree of at most 8 loads a net. While it shifts, the
tester holds both resets inactive, since a reset would clear the chains.

Clock tree leaves drive at most 8 sinks, the kit's fanout limit. In the ``u_flagger``
and ``u_regs`` units a leaf drives at most 6, so that a revision can hang new flops on
existing leaves: after the trees are built, any leaf that reaches a flop of those
units with more than 6 sinks is split by a copy of its buffer, whatever region or
clock it lies in (``u_flagger`` is on ``clk``, in the lower east region; ``u_regs``
is on ``hclk``). Two ``hclk`` leaves in ``u_regs`` have no clock gate (review finding
R9).

Targets, all on the routed layout and the extraction below, without the 5% derates:

- ``clk`` registers spread over at most 0.15 ns of insertion delay at the slow corner,
  sign-off's ``clock_skew_ns``; the layout check holds it, and ``hclk`` to the same
  bound. Release 1.1 kept 0.025 ns of that for the revisions, whose new flops joined
  existing leaves and made them up to 0.024 ns slower. Since release 1.2 a
  revision's new register is a spare flop that already stands on its leaf, and the
  revisions freeze the tree and its loads, so their skew is the base's and the base
  needs no reserve.
- At the fast corner the spread follows from balancing at the slow one; it is
  measured and given here, not bounded.
- The 26 SRAM clock pins lead the register mean by 0.4 ns within 0.075 ns at the slow
  corner, where the read budget above binds. The lead is built of cells, so at the
  fast corner it is about 0.45 of that; the read path has over 3 ns to spare there.
  The lead costs hold on the SRAMs' inputs (their hold times are 0.3 to 1.0 ns), which
  the repair stages mend in both modes at both corners (0.1 ns of margin after the
  tree, 0.05 ns on the routed wires), and sign-off judges at every corner.

**The clk trunk.** Release 1.0 left the whole ``clk`` tree to the stock tree builder.
One of its trunk nets crossed the middle macro row, and the router took it round
through the bus gap: 1,753 um of wire for a 911 um span, 826 registers 0.178 ns late,
and 0.356 ns of skew on sign-off's extraction (runs r11 to r15). The upper levels are
therefore designed from the floorplan, and the tree builder builds only below them.
All places are worked out from the macros' and the core's edges:

- The clock enters at its pin on the west edge (y 922 um), between the middle row and
  the turned frame buffer. A root buffer stands 10 um inside the core beside it.
- The root drives a centre buffer on the upper band's middle line, halfway between the
  middle row's tops and the top row's upright bottoms (x 1,344, y 1,125 um).
- The centre drives four column buffers on the same line, one in the middle of each
  quarter of the core's width (x 349, 1,012, 1,676 and 2,339 um).
- Each column buffer drives a tap in the middle of the southern and of the northern
  half of its quarter (y 866 and 1,384 um): eight regions of the upper band.
- The lower band, between the bottom and the middle row, is fed through the middle
  row's three gaps that a wire can take (the bus gap at x 771 um and the channels at
  x 1,524 and 2,247 um). At each gap a mouth buffer 25 um above the row (y 631 um,
  above the flag state too), fed by the nearest column, drives a tap 25 um below the
  row (y 362 um), straight through the gap. The lower band is split halfway between
  the gaps (x 1,148 and 1,886 um) into three regions.
- Every ``clk`` sink goes to the tap of the region that holds its clock pin, and the
  tree builder builds each region's tree from its tap with the leaf rules above. The
  regions hold 213 to 1,581 registers.
- All trunk cells are ``sg13g2_buf_16``.

Three kinds of sink leave the regions, because a region's tree can't give them their
lead:

- A clock gate whose branch (gate clock pin to the mean of its registers) is longer
  than 0.7 ns, about a region tree's depth. Before the trees are built, each clock
  gate is moved to the centre of its registers, since the placer puts it near its
  enable's driver, which for a word of a delay line lies at one end of the word.
  The gates of ``u_framer`` (0.76 ns, 32 registers), ``u_overlap`` (0.80 ns, 32) and
  ``u_median`` (1.09 ns, 2,048 registers in r21, 1,136 from release 1.4) get a tap
  of their own beside them, on the centre buffer's net or the nearest column's,
  whichever leaves room for the branch; all three land on the centre's. The word
  gates of one delay line (8, 16 or 32 of them, branches of 0.6 to 0.9 ns) share one
  tap at their centre instead, and the tree builder builds the tap's tree to their
  clock pins with each gate's branch as lead, so that the words' registers arrive
  together; the six delay lines give six such group taps, also on the centre's
  net (run r21). A group's tap feeds a tree of its own below it, so the group
  branches set the tree's insertion delay: 2.15 ns mean at the slow corner on the
  flow's extraction (r21), against 1.84 ns in release 1.2. Every word gate's
  branch came out over the 0.7 ns limit (0.80 to 0.90 ns at the measurement, with
  the gate still on its region's tap). The register file's three short gates
  (0.53 ns) are on ``hclk`` and stay on its tree, which builds their lead as skew.
- Each SRAM's clock pins get a tap of their own, 40 um off the macro's pin edge,
  beyond the read data flops that the placement pins there. An SRAM of the upper
  band is fed by the nearest column. One of the lower band (the bottom row and the
  flag state, ten clock pins) is fed through the nearest gap, by a feed buffer 15 um
  beside that gap's mouth on the mouth's own column, so that the lower regions'
  mouths carry no SRAM load and no SRAM feed crosses the band from a column.
- ``hclk`` keeps the stock tree from its port; the register file's gate leads on it by
  its branch (0.87 ns), built as skew.

**Tree cells.** The tree builder takes buffers and inverters up to size 16 above the
registers and sizes 4 at them, with a third of the skew (0.05 ns) for each tree below
a tap or a gate. With every size to choose from it took size 16 for nearly every
cell, which drew 26 mW of a 29 mW clock tree (r21); with cells up to size 8 and the
whole skew for each tree, the registers of one region spread over up to 0.16 ns.

**Balance, at the slow corner.** Every branch (a region, a gate, a group of gates or
an SRAM, the SRAMs counted 0.4 ns later for their lead) is brought, by the middle of
its registers' range, to the latest by pad buffers
(``sg13g2_buf_2``) ahead of its tap. The pads are set first on estimated wires, then
again on the routed wires in up to four rounds of the repair stage, each followed by
an incremental route of what moved, against the target that the first routed round
finds. A pad adds about 0.125 ns there. A branch gets a pad where 0.7 of one is
missing and loses one where it has gone 0.7 of a pad past; less than that is mended
by the size of the last pad (``buf_8`` to ``buf_1``, about 0.02 to 0.04 ns a step),
or for a gate or an SRAM by its tap's size. A region's tap, like a group's, drives a whole tree, and
one size step there moved the branch by more than a pad (run r16), so it keeps its
size. A size step next to a large tap can be coarser than that: a pad ahead of a
group's ``buf_16`` moved its branch by 0.06 ns from ``buf_2`` to ``buf_1``, so the
branch swung between the two sizes from round to round, and the fourth round left it
on the slower one, which made the ``clk`` skew 0.153 ns at sign-off (run r23, attempt
a). Each branch is therefore tuned one way only: a tune that takes its branch past
the target is taken back where the branch stood nearer before, and the branch is
then settled; a settling round after the last one judges that round's tunes. Pads scale from the slow corner to the fast one about as the region trees do
(0.43 against 0.37 of their delay), so the balance holds there too: the registers
spread over 0.095 ns at the fast corner against 0.128 ns at the slow one (sign-off,
r17).

**Trim of the words, on the routed wires.** The tree builder balances the word gates
of a group on branches measured before the gates took their places. In release 1.5's
layout that left one word of the forward FFT's 16-deep line on its group's tap
0.09 ns early and the far leaves of the inverse FFT's 16-deep group 0.09 ns late,
0.185 ns over the ``clk`` registers on the routed wires (run r26). After the branches
are balanced, the repair stage therefore moves each word whose registers lie within
0.015 ns of either end to the net of its tap's tree, of the same polarity and with
room, that the routed arrivals say brings them nearest the middle, or puts an early
word behind a ``buf_2`` of its own. It reroutes what moved and extracts again, in up
to six rounds while the spread is over 0.12 ns, takes back a round that does not
narrow it, and removes tree buffers left with no load. In r26 two rounds took the
spread to 0.142 ns and the third was taken back. Estimates on the placement are no
guide for this: they put the inverse FFT's 8-deep words 0.12 ns later than the
routed wires did.

**Hold across branches.** Registers of different branches meet in data paths and in
the scan chains, which are stitched by location before the tree exists and cross
several regions each. The repair stages repair hold in both modes (``func`` and
``shift``) at both corners after the tree (0.1 ns of margin) and again on the routed
wires (0.05 ns), and sign-off judges hold in both modes at every corner. The routed
repair runs twice. The first round judges the wires of the hold buffers that it
adds by estimate, and a buffer that is placed and routed right beside its driver
gives less delay than that: in release 1.3 (r23) one path into the flag-state SRAM's
address kept 0.019 ns of the 0.05 ns that the repair asked for on the flow's
extraction (0.015 ns at sign-off). The second round repairs hold again on the
routed wires of the first. In release 1.4 (r24, attempt b) the first round left
+0.090 ns at the fast corner on the flow's extraction, the second added 59 hold
buffers, and the worst hold path keeps +0.089 ns at sign-off.

**Trunk wires.** The trunk's nets (the outputs of the root, centre, column, mouth, feed
and pad buffers) are routed on Metal4 and Metal5 only, above the cells' pins, where
Metal4 crosses the gaps upright and Metal5 runs along the band. The centre buffer's net
is the longest, about 2.4 mm of wire over the four columns and the gate taps, as a
spine with branches. At the kit's 0.103 ohm a square, Metal4 at its least width
(0.2 um) has 0.52 ohm/um; at about 0.2 fF/um the spine's far end, 1.0 mm out, would
see about 0.10 ns of wire delay (Elmore, with the branches' loads) and a slew that
varies with every neighbour. The trunk rule doubles the width (0.4 um: 0.26 ohm/um,
about 0.05 ns to the far columns, 0.026 ns between the inner and outer ones) and the
spacing, which roughly halves the coupling to neighbours. A 20 um channel has 41
Metal4 tracks, of which the trunk's wires at double width and spacing take at most 18.
Each trunk net may be at most 1.2 times its pins' span plus 40 um long, which has the
router take it first and give way last, so that signals can't push it round the macro
rows.

**The extraction.** The flow's timing, the layout check and the hand-off parasitics
use one extraction: the kit's rules, the cuts at the technology LEF's resistance
(20 ohm a Via1 to Via4 cut, 22 a contact, where the flow's wire estimates set a tenth
of it) and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off scales it. What remains differs in the extractor itself, the layout
tool's against sign-off's, on the same routed layouts of release 1.0 (r15, the stock
tree) and of release 1.1 (r17, the designed trunk):

.. list-table::
   :header-rows: 1

   * - figure
     - r15, flow before
     - r15, flow now
     - r15, sign-off
     - r17, flow
     - r17, sign-off
   * - ``clk`` mean insertion, slow (ns)
     - 1.654
     - 1.798
     - 1.783
     - 1.858
     - 1.837
   * - ``clk`` skew, slow (ns)
     - 0.269
     - 0.357
     - 0.356
     - 0.125
     - 0.128
   * - worst setup slack, slow (ns)
     - +0.463
     - +0.152
     - +0.251
     - +0.48
     - +0.581
   * - ``clk`` mean insertion, fast (ns)
     - 0.741
     - 0.798
     - 0.793
     - 0.859
     - 0.851
   * - ``clk`` skew, fast (ns)
     - 0.145
     - 0.197
     - 0.199
     - 0.091
     - 0.095
   * - worst hold slack, fast (ns)
     - +0.081
     - +0.057
     - +0.054
     - +0.098
     - +0.094

With the same cuts and scale, the flow's extraction reads the clock's insertion 0.008
to 0.021 ns later than sign-off's and its skew within 0.004 ns, lower on the designed
trunk, so the layout check's skew is kinder than sign-off's by up to 0.004 ns (on
release 1.3's tree with its group taps by 0.010 ns: 0.111 against 0.121 ns, r21). The
worst setup path reads about 0.1 ns worse (its many short nets carry more capacitance
in the layout tool's extraction, 3.8% more in all on r15), which errs on the safe
side, and the worst hold path at the fast corner up to 0.004 ns better, which does
not. The repair stage's hold margin (0.05 ns on the routed wires) covers it.
Insertion and skew are read without the 5% derates, as sign-off's ``clock_skew_ns``
is; setup and hold with them. The r17 flow figures at the slow corner are the layout
check's and the repair stage's; those at the fast corner were read in OpenSTA on the
flow's extraction of the same layout (run r16, attempt 5, whose DEF r17 equals).

Power
-----

The block's power is sign-off's figure: the routed layout with its own extraction,
on the testbench's workload (the sustained run of frames), at the typical corner.
The chip carries two instances, so every milliwatt counts twice. Release 1.2 drew
233.5 mW (run r20). Releases 1.3 and 1.4 have a goal of at most 210 mW: release 1.3
drew 201.9 mW (run r23), release 1.4 191.1 mW (run r24, Area) and release 1.5
draws 191.5 mW (run r26).

**Budget of release 1.2.** Sign-off's instance report of run r20 divides the power
so:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power
   * - flip-flops
     - 11,576
     - 89.5 mW
   * - SRAM macros
     - 17
     - 83.0 mW
   * - clock tree buffers and inverters (sign-off's clock figure, 28.3 mW, also
       counts the clock gates)
     - 2,286
     - 28.2 mW
   * - combinational logic
     - 55,762
     - 21.4 mW
   * - other buffers and inverters (repair, ports, scan enable)
     - 15,736
     - 11.3 mW
   * - clock gates, ties, decap and fill
     -
     - 0.1 mW

The classes add up to 233.5 mW. Flops and macros keep their unit's name through synthesis, so they can be split
by unit. The combinational logic and the clock tree are flat and are not.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - SRAMs
   * - ``u_fft_fwd``
     - 27.9 mW
     - 22.8 mW
   * - ``u_fft_inv``
     - 29.3 mW
     - 22.9 mW
   * - ``u_median``
     - 13.3 mW
     -
   * - ``u_history``
     - 8.0 mW
     - 10.8 mW
   * - ``u_overlap``
     - 2.6 mW
     - 8.2 mW
   * - ``u_reorder``
     - 1.2 mW
     - 7.6 mW
   * - ``u_framer``
     - 1.8 mW
     - 5.9 mW
   * - ``u_flagger``
     - 1.4 mW
     - 4.8 mW
   * - ``u_logpow`` and the synchronizers
     - 3.4 mW
     -
   * - the register file, the spare flops and the top level's flops
     - 0.6 mW
     -

A flop clocked every cycle draws about 4.1 uW at 125 MHz with its data still (the
quietest ones of ``u_flagger``), and 8.2 uW when its data moves every cycle. The
FFTs' delay lines of depth 32, 16 and 8 are shift registers of 32-bit words, 1,792
flops in each FFT, and every word moves one place each cycle: 8.4, 4.2 and 2.1 mW,
29.4 mW for both FFTs. Depths 4, 2 and 1 add 1.9 mW per FFT. The six FFT delay
macros read and write every cycle by design, and the other SRAMs are enabled only on
access. The median network's 2,048 registers load every cycle. The framer's input
and the overlap-add's output registers, which load every other cycle, already sit
behind clock gates (Clocks, resets and modes).

**Changes.** Release 1.3 makes these changes, each judged on a full layout and
sign-off's power check (run r21):

.. list-table::
   :header-rows: 1

   * - change
     - cost
     - power, r21
   * - delay lines of depth 8 to 32 as circular buffers, each word's clock gated
       on in its write cycle (below)
     - 112 clock gates, 136 flops of position and select, an AND-OR read and an
       AND on each word's write data, 78,000 um2 of cells in all
     - flops 62.4 mW (89.5 mW before)
   * - the tree's cells up to size 16, and size 4 at the registers
     - 3,629 tree cells against 2,286, sign-off's skew 0.121 ns
     - clock tree 22.1 mW (28.3 mW before)

The first layout with the circular buffers (r21, attempt b) still gave 69.5 mW to
the flops: a word's flops drew 2.6 uW each though clocked once in 32 cycles. A
flop's master latch is open while its clock is low, and a gated clock stays low,
so the word's data input, which moves every cycle, still switched the latch. Each
word's write data is therefore held at zero but in its write cycle, which took the
flops to 62.4 mW. The tree builder picked cells of size 16 for nearly every tree
cell, 26 mW of the clock's 29 mW in that layout, against loads of eight registers
that a size 4 drives with sharp edges (sign-off's clock slew at the typical corner
stays under its 150 ps).

Candidates that were weighed and not taken:

- The median network's gate split into one gate per stage (r21, attempt a): each
  stage's registers spread over about 600 by 400 um, so every stage's branch was
  still 0.61 to 1.25 ns long against the single gate's 1.42 ns in that layout (1.44
  ns in r20, 1.09 ns once the gate stands at its registers' centre), and ten long
  branches would each need a tap of their own. The median network keeps one gate.
- Depths 4 and 2 as circular buffers: at most 1 mW per FFT, for six more gates and
  their read paths.
- Fewer repair buffers: 11.3 mW sit in 15,736 buffers and inverters, most of them
  for slew and hold, which the corners need.

**The circular buffers.** A delay line of depth *D* (8, 16 or 32) keeps *D* words of
32 bits and a position *p*. Each cycle it reads word *p*, writes the new input into
word *p* at the clock edge and moves *p* on by one, modulo *D*. A word is therefore
read exactly *D* cycles after it was written, from any start position, so the
delay needs no reset to be right. ``rst_n`` still sets *p* to 0, so that no
position is unknown in a four-state simulation. Each word has a clock gate behind
the ``clock_gate`` wrapper whose enable is the word's bit of a one-hot select
register, decoded every cycle from the next position, so a select that scan shift
leaves with no bit or several bits set lasts one cycle only. In the ``shift`` mode
``scan_en`` forces every gate on, and every word flop is a scan flop in the chains
like any other. The read is an AND of each word with its select bit and an OR over
the words, and a word's write data is the input ANDed with its select bit. Reading
and writing word *p* in one cycle is safe, since the flops give their old value
until the edge.

The read path adds the AND-OR of up to 32 words between the word flops and the
butterfly, and the loop back through the butterfly's difference into the words
closes within the 8 ns cycle (setup slack +0.41 ns on the whole block, r21).

**Clock tree.** A word's 32 flops are spread over the delay line's area, about 340
by 310 um, since the data of each bit joins all the words. Each word gate's branch,
from its clock pin to its registers, is 0.6 to 0.9 ns, longer than a region's tree
can lead, so the word gates leave their regions (Scan and clock trees). The gates of
one delay line share one tap (below), and every clock gate stands at the centre of
its registers, which shortened the branches by about 0.2 ns.

**Result.** Release 1.3's base draws 201.5 mW (run r21), 22.1 mW of it in
the clock tree by sign-off's clock figure, 32.0 mW less than release 1.2:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (r20)
     - release 1.3 (r21)
   * - flip-flops
     - 89.5 mW
     - 62.4 mW
   * - SRAM macros
     - 83.0 mW
     - 83.0 mW
   * - clock tree (sign-off's clock figure: 28.3 and 22.1 mW)
     - 28.2 mW
     - 21.8 mW
   * - combinational logic
     - 21.4 mW
     - 22.3 mW
   * - other buffers and inverters
     - 11.3 mW
     - 11.7 mW
   * - clock gates, ties, decap and fill
     - 0.1 mW
     - 0.4 mW
   * - total
     - 233.5 mW
     - 201.5 mW


Power grid
----------

The grid has Metal1 rails (0.44 um) in every row, TopMetal1 straps of 3.2 um at a
60 um pitch for each supply, which carry the block's supply pins, and Metal5 straps
(2.0 um at 20 um) over the upright macros, which cross their Metal4 supply pins and
join the TopMetal1 straps. Each rail meets every TopMetal1 strap of its own supply
through a via stack. The chip's TopMetal2 straps are taken to cross the block every
200 um, the first 100 um from the south edge, and each supply is fed only where one
of its own TopMetal1 straps crosses them. Sign-off's drop analysis uses exactly those
feed points (50 VDD and 51 VSS straps, 402 and 411 points).

The straps were sized from the block's current in release 1.0: the workload drew
227 mW at the typical corner (r11), which is 189 mA at 1.2 V, on a core of 4.27 mm2.
Release 1.3 draws 201.8 mW (r22), which is 168 mA, on the frozen core of 4.69 mm2,
and the table gives its figures (release 1.0's in brackets). The drop budget is 3%
(36 mV) on each rail, shared with the chip's grid. With the figures of the kit's
technology LEF:

.. list-table::
   :header-rows: 1

   * - element
     - current
     - estimated drop
   * - Metal1 rail, 60 um between two straps of its supply (0.135 ohm/sq), fed at both
       ends
     - 8.1 uA a segment (its 227 um2 of the 4.69 mm2 core; 10 uA of 4.27 mm2)
     - 0.02 mV (0.02 mV)
   * - via stack from a rail to TopMetal1 (four cuts of 20 ohm and a TopVia1 of 4 ohm,
       one cut each)
     - 4.0 uA (5 uA)
     - 0.34 mV (0.4 mV)
   * - TopMetal1 strap (0.021 ohm/sq, 3.2 um), 200 um between feed points
     - 3.4 mA a strap (168 mA over 50 straps; 3.8 mA of 189 mA)
     - 0.07 mV (0.08 mV)

A strap of 3.2 um carries 3.4 mA against the LEF's limit of 15 mA/um (48 mA), and a
via cut of the stack 4 uA against 0.4 mA; release 1.2's 233.5 mW (195 mA, the most
of any release) gives 3.9 mA and 5 uA. The pitch of 60 um keeps every rail segment
short, so the drop in logic rows is set by the via stacks, and each TopMetal1 strap
is fed at nine points along its 1,792 um, one under each TopMetal2 strap of the chip.
The measured drop is higher than this estimate where the current is concentrated:
0.07% (0.84 mV) on VDD and 0.30% (3.54 mV) on VSS, worst at the west edge beside the
reorder banks (r11). The SRAMs take 83 mW of the total through their own pins.
Release 1.1's designed clock trunk raised the workload's power to 232 mW (193 mA, the
clock tree 27.3 mW against 22.7 mW) and the drop to 0.08% (0.99 mV) on VDD and 0.31%
(3.67 mV) on VSS, at the same place (r17); the straps' sizing stands.

Release 1.2's spare cells and decap left the drop at 0.09% (1.07 mV) on VDD and
0.30% (3.65 mV) on VSS, at the same place, with the workload at 233.5 mW (r20).

The block therefore uses at most 0.31% of the 3% budget, and leaves at least 2.69%
(32 mV) on each rail to the chip's grid between its supply pads and the block's
TopMetal1 straps.
The two drops add.

Decoupling capacitance
----------------------

Decap cells take part of the rows' free space. They are placed after global routing
and before detailed routing, so that the router lays its Metal1 around them and rule
M1.b holds. Placed after detailed routing, as fill is, a decap cell's Metal1 can sit
too close to a routed Metal1 wire, which is why the fill stage takes fill cells only.

The amount is set by the clock edge, the sharpest step of the block's current. The
clock tree of release 1.3 draws 22.1 mW at 1.20 V and 125 MHz (sign-off's clock
figure, r21), which is 147 pC at every rising edge. Decap alone gives that charge
with the supply dropping by at most a tenth of its nominal 1.2 V (0.12 V) if it
holds 147 pC / 0.12 V, which is 1,228 pF, and 1,200 pF were placed, 2% short of
that. Release 1.4's tree draws 20.2 mW (r24), which is 134 pC and asks 1,120 pF, so
the same 1,200 pF leave 7% in hand. Release 1.2 placed 1,500 pF for the 27.3 mW
clock tree of release 1.1. The flops' own clock pins draw a charge at each
edge too (about 4.1 uW for a flop clocked every cycle, 8,100 flops in release 1.3),
which this budget leaves out, as it leaves out the other cells' capacitance between
the rails (design review, P6). The tenth is a budget for the dynamic drop that the block
chooses; the requirements bound the static drop only, and no check measures the
dynamic drop (design review E13). The
capacitance of the other cells between the rails is not counted, which leaves a
margin. Each cell's capacitance comes from an AC analysis of its netlist between VDD
and VSS at each corner's supply and temperature, and its leakage from the corner's
Liberty (scripts/decap_capacitance.py):

.. list-table::
   :header-rows: 1

   * - cell
     - area
     - slow
     - typical
     - fast
     - leakage, typical
   * - ``decap_4``
     - 7.26 um2
     - 17.1 fF
     - 17.9 fF
     - 18.6 fF
     - 396 pW
   * - ``decap_8``
     - 12.70 um2
     - 33.8 fF
     - 35.5 fF
     - 36.9 fF
     - 791 pW

The slow corner's figures set the count. The cells go where the static drop of VDD
is largest in the analysis of the routed grid before detailed routing, fed at the
same points as sign-off's (Power grid), so that the highest-current regions get
theirs first. The rows are taken in tiles of 200 um, and a tile keeps at least 20%
of its row area free for the repair stage. Spare cells are placed before the decap
and are not moved. Decap cells are fixed, so that repair does not move them under
routed Metal1.

Release 1.3's base (run r22) holds 32,672 ``decap_8`` and 5,662 ``decap_4`` cells,
1,200 pF in 456,053 um2, which is 15.4% of the row area, and the rows are then 69.7%
full. Release 1.2's (runs r19 and r20) held 41,458 and 5,856, 1,500 pF in 569,050
um2, 19.2% of the rows. The tiles of the upper band between y = 800 and 1,600 um
and x = 0 and 1,000 um hold the most, 34 to 46 pF each in r22 (a tile is a 200 um
square, 40,000 um2, of which the rows cover most). The decap's leakage, from the
kit's Liberty, is about 28 uW at the typical corner, against the block's 201.5 mW
(r21). The cells are placed by the drop of
VDD. They join both rails, so they serve VSS as well, where the static drop is
larger (Power grid).

Spare cells
-----------

The base carries spare cells so that a late change needs new masks of Metal1 to
Metal3 and Via1 to Via2 only. A spare is placed, its inputs are tied, and it waits
until a revision wires it in. The pool is sized from the two revisions that the
base already has. Each revision's change logic is synthesized onto the spare kinds
alone, and the pool beside the logic that it changes holds twice what it takes, so
that one more change of the same size fits in the same place.

.. list-table:: Cells that each revision takes on spare kinds
   :header-rows: 1

   * - kind
     - revision 1
     - revision 2
   * - ``inv_1``
     - 14
     - 11
   * - ``nand2_1``, ``nor2_1``
     - 13, 21
     - 4, 10
   * - ``nand3_1``, ``nor3_1``
     - 8, 9
     - 9, 6
   * - ``a21oi_1``, ``o21ai_1``
     - 7, 8
     - 4, 4
   * - ``xor2_1``, ``xnor2_1``
     - 3, 2
     -
   * - ``mux2_1``
     -
     - 1
   * - gates in all
     - 85
     - 49
   * - flops
     - 1, on ``clk``
     - 2, on the register file's gated ``hclk``
   * - tie cells
     - 1 (a spare tie's net)
     -

The spare kinds are the gates that the change logic needs, buffers of two strengths
(``buf_2`` for fanout and ``buf_8`` for a long wire), the delay cell
``dlygate4sd3_1`` for hold, and the scan flop with reset ``sdfrbpq_1``. A change's
flop (``dfrbpq_1`` in its netlist) takes a spare scan flop, so that it sits in a
chain like every other register.

**Pools.** Three pools sit beside the logic that the revisions change, each at the
mean place of its anchor cells.

.. list-table::
   :header-rows: 1

   * - pool
     - anchor
     - cells
     - serves
   * - ``flag_compare``
     - the cells that the ``u_history.judge_threshold`` registers drive, the flag
       compare
     - 246: twice revision 1's 85 gates, 2 ``mux2_1``, 24 ``buf_2``, 44 ``buf_8``
       (twice the 12 and 22 that revision 1 took on release 1.3's first base, r22),
       4 delay cells and 2 ``clk`` flops
     - revision 1's threshold logic and its flag register
   * - ``flag_state``
     - the flag-state word and write-data registers of ``u_flagger``
     - 24: 4 ``clk`` flops, 2 each of ``buf_8``, ``buf_2``, delay cell and
       ``mux2_1``, 4 each of ``inv_1``, ``nand2_1`` and ``nor2_1``
     - buffers for the flag-state memory's outputs, small fixes of the flag state
   * - ``register_file``
     - every cell of ``u_regs``
     - 140: 122 gates (twice revision 2's 49, with more inverters, NAND2, NOR2 and
       XOR kinds for revision 1's ID field), 4 of each buffer, 4 delay cells, 4 flops
       on the register gate's clock and 2 on ``hclk``
     - revision 2, and the ID field of both revisions

The first base (run r18) put the ``flag_compare`` pool at the mean place of the
threshold and cleaned-bin registers, 200 um from the compare that revision 1 feeds.
Revision 1 then missed setup by 0.86 ns on that wire, so the pool is anchored on the
compare itself.

**Islands.** Over the rest of the logic bands, spares stand in islands on a square
grid of 200 um pitch. Each island holds one cell of each of the 13 gate, buffer and
delay kinds and a ``clk`` flop, and an ``hclk`` flop where an ``hclk`` register lies
within one pitch. A grid point over a macro or its halo, with no row within half a
pitch, gets no island. The test is whether four free sites in a row lie within
half a pitch of the point, so it also depends on how full the rows are after
placement and repair. The grid's points are spread evenly over the core, at most
200 um apart, so that the core's edges lie half a step from the outer points: 14 by
9 points, 189.5 by 196.6 um apart on release 1.3's core, of which 113 get an island
in release 1.4 (r24) and 111 did in release 1.3 (r21), where the placement was
denser. Release 1.2 started its grid half a pitch in from the core's corner, which
left cells at the east edge up to 265 um from some kinds once release 1.3's delay
lines filled that edge. An island's cells take the free sites nearest to its
point, so they spread over up to about 200 um. The layout check
finds a spare of each kind within 250 um (Manhattan) of every logic cell, and a
spare flop of each register's clock within 250 um of the register. The pitch alone
does not promise that: a cell at the centre of a grid rectangle lies 193 um from its
four points, and an island's cells spread over up to 195 um. So the check measures
each cell against every spare of each kind wherever the nearest island and its
spread could be beyond 250 um, and fails the build on any cell beyond it (r24: 250
um at most by that bound, 203 um to a spare flop). An island serves
a change of a few gates, such as a fix of one term. A change of tens of gates
spreads over several islands, hundreds of um apart, and its nets' wires would cost
it far more than a pool's, so such a change needs a pool (revision 1 in r18, below).

**Connections.** Every input of a spare gate is on a tie-low cell, at most 8 inputs
a tie. A spare flop has its data input tied low and its reset tied high. Its clock
pin hangs on a leaf of its clock (a gated ``hclk`` leaf for the register file's
pool), and its scan pins are stitched into the nearest chain by location, like any
flop. The tree builder and the leaf room rule (Scan and clock trees) count spare
flops as sinks, so a revision's new register takes a spare flop whose leaf and chain
already exist. Spare gates and ties are ``dont_touch``, so that repair neither
removes nor resizes them. The spare flops become ``dont_touch`` at the end of the
clock tree stage, because the scan stitch and the tree builder must be free to
connect them until then. A revision lifts ``dont_touch`` from each spare that it
takes. A DEF does not carry the flag, so the layout check reads it from the routed
base's database. The tie nets, the spare flops' scan outputs (from release 1.3's
flow after run r22, since revision 2 changed one that had a Metal4 jog), and the
base nets that the two revisions rewire
(the threshold registers' outputs, the register file's address phase, the status
crossing's message, a reset net, bit 15 of the flag-state memory's read data, and
the nets behind ``hrdata`` bits 0, 1 and 3, ``irq`` and ``hwdata[3]``), are routed
on Metal2 and Metal3 in the base. A revision draws each of them again whole, and on
those layers it then changes no upper mask.

Revision 1 reads bit 15 of the flag-state memory's read data, which the base leaves
unused. A held route cannot reach that pin, since the base's wires pass over its
way out, so the base hangs a spare ``buf_8`` on it beside the memory (a tap), and
the revision takes the buffer's output. The buffer is also the repair that release
1.1's revision needed for that pin's load (r13).

The spares are placed by query after placement and its repair, in the gaps that
these leave, and before the chains are stitched and the trees are built.

**Cost.** Run r24 placed 2,003 spare cells (411 in the pools and the tap, 1,592 in
the islands) and 666 tie cells for them, 34,764 um2 in all, 2.3% of the placed
cells' area and 2.7% of their count (run r22: 1,974 cells and 656 ties). They do not
switch. The 135 spare flops load
their clock leaves, as the function's flops do. Run r19 placed 1,764 spare cells and
594 ties on release 1.2's grid of 100 islands.

Revisions
---------

Two functional revisions are built on the routed base and delivered beside it:
revision 1, flag hysteresis, and revision 2, the flag-count alarm. Each has a section
of its own in this specification, which its patch in eco/eco1 or eco/eco2 adds to a
copy of the sources, together with its RTL, model and testbench changes. The base's
layout changes only for a reason written in a run record, and both revisions are then
built again on it. Release 1.0 built them on the routed base of run r12 (commit
e03ef66, routed DEF SHA-256 baca95fd…). Release 1.1 changed the base's clock tree
(run r16) and built them again on its routed base (run r17, commit 79c558f, routed
DEF SHA-256 63d2c1eb…). Both added cells, so each needed a full mask set.

From release 1.2 each revision is a metal-only change on the base's spare cells
(Spare cells). Its change logic is synthesized onto the spare kinds alone, and a
script on the routed base database then:

1. maps each change cell onto the free spare of its kind nearest to the mean place
   of the placed cells on its nets, and a new register onto the free spare flop of
   its clock nearest to the cells that it drives, since its data input has a whole
   cycle for the wire (its leaf and chain stay as they are). A cell whose nets reach
   only change cells is mapped after the others, at the mean place of the spares
   already on its nets;
2. frees the spare's inputs from their ties and joins the change to the base nets,
   as in the all-layer flow;
3. splits any net over 8 loads, scan loads included, with spare ``buf_2`` cells;
4. routes the changed nets on Metal2 and Metal3 with every other net held as it
   is. The router works on a copy of the design in which every other net is a
   special net with its shapes fixed, and only the changed nets' wires come back.
   A spare whose output the held wires shut in gives its connections to the next
   free spare of its kind and is tied again;
5. puts a spare buffer on any net that a spare drives whose slew at the slow corner
   is over 0.4 ns, beside the driver, or halfway to the loads where a strong driver's
   far loads see over 0.8 ns, if a free one lies within 150 um (two rounds), and
   routes again;
6. puts a spare delay cell ahead of any endpoint of the change under 0.05 ns of hold
   at the fast corner (two rounds), and routes again.

A base net that the change rewires is drawn again whole, which is why the base
keeps those nets on Metal2 and Metal3 (Spare cells). The script stops if any cell
of the base, fill and decap included, differs in kind or place afterwards, and it
prints the setup and hold slack of the change's endpoints before and after. The
revision's whole sign-off run judges its timing at every corner, and its frozen
check compares it with the base's routed DEF: ports, pins, outline, clock tree and
base layers unchanged, no cell added, removed, resized or moved, and the upper
layers' wires and vias unchanged.

Revision 2 holds Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, so it needs the
masks of Metal1 to Metal3 and Via1 to Via2 only. Revision 1 misses that goal: at
the flag compare, Metal2 and Metal3 are so full that its nets, held to them, took
detours of hundreds of um and missed setup by 1.22 ns (run r19). It routes on
Metal2 to Metal4 and holds Via4, Metal5, TopVia1 and TopMetal1, so it needs the
masks of Metal1 to Metal4 and Via1 to Via3. Release 1.3 lays the base out again (runs r21 and r22), and both revisions are
built again on it as metal-only changes. On the first layout a repair inverter pair
on a threshold net hid the flag compare from revision 1's script and from its pool,
whose four ``buf_8`` ran out, and the change missed setup by 1.99 ns (r22). The base
now runs its repairs with the rewired nets ``dont_touch``, its ``flag_compare`` pool
holds 44 ``buf_8`` and 24 ``buf_2``, and its setup repair holds the flag registers
that revision 1 feeds to 1.6 ns more uncertainty than the constraints give, since
the change lengthens their paths by about 1.9 ns. Revision 1 then meets setup by
0.07 ns on the flow's extraction (r22). An attempt from the base's side at its
Metal1 to Metal3 goal, with more of Metal2 and Metal3 left free around the pool,
stopped in the held route's global routing with congestion (r22), so revision 1
keeps Metal4 and Via3. Revision 2 misses its goal by one net on release 1.3's base:
the scan output of the spare flop that it takes had a Metal4 jog, which the
revision's redraw on Metal2 and Metal3 removes (r22). The base keeps the spares'
tie nets on Metal2 and Metal3 but not the spare flops' scan outputs, which it must
also keep there. A revision that cannot be made
metal-only at all stays an all-layer change, built by the all-layer script with its
own frozen settings, and the README and the pending list give the reason.

RTL freeze
----------

The RTL of release 1.5 is frozen at commit 5727555. Release 1.5 changed the frozen
RTL for a failing case: a probe was answered with a word captured for an earlier
request of the same bin, across ``hresetn``, across a rewrite of PROBE and after a
snapshot had armed an answered request again. Commits 53f0fbd and 5727555 give each
request a tag (Probe), with 19 flops more. The latency of 2,559 cycles and every port
are unchanged.

The RTL of release 1.4 was frozen at commit f0ed279. Release 1.4 changed the frozen
RTL for area: the floorplan report of release 1.3 (run r23) gives a starting
utilization of 59.74% against the requirements' 58%, and the outline is locked.
Commit 6c0630f registers the median network after every third level and commit
f0ed279 registers the twiddle multipliers' rounded sums in place of their products
(Area). The function, the latency of 2,559 cycles and every port are unchanged.

The RTL of release 1.3 was frozen at commit a188a0f. Release 1.3 changed the frozen
RTL for power: sign-off's instance power report of release 1.2 (run r20) gives
233.5 mW to each instance against the goal of 210 mW, 29.4 mW of it to the FFTs'
delay lines of depth 32, 16 and 8, whose every word moves one place each cycle
(Power). That commit keeps those lines as circular buffers of words with a clock
gate each, in a module of their own (``fft_circular_delay``). The function, the
latency of 2,559 cycles and every port are unchanged.

Release 1.0 froze the RTL at commit 71c897e, which keeps ``hreadyout`` high from the moment
``hresetn`` is asserted, the one change that the reports of the first full pass
called for (sign-off's gate-level runs). A later RTL change needs a reason from a
report, a review or a failing test, and its commit gives that reason.
