diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=reset_hclk",
       "+test=reset_min",
       "+test=ahb",
-      "+test=cadence"
+      "+test=cadence",
+      "+test=hysteresis"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,8 +153,8 @@
    * - 0x00
      - ID
      - RO
-     - 0x4C524601
-     - identification and revision
+     - 0x4C524602
+     - bits 7:0 REVISION, bits 31:8 0x4C5246 (``LRF`` in ASCII)
    * - 0x04
      - CTRL
      - RW
@@ -203,6 +203,9 @@
 
 Bits not listed read 0 and ignore writes. Addresses from 0x28 to 0xFC are unmapped.
 
+ID
+  REVISION is 2 in revision 1 (flag hysteresis) and 1 in the base.
+
 CTRL
   FLAG_EN enables flagging. HIST_CLEAR empties the history: the join count returns to
   0, a pending join is cancelled and recording starts again with the next frame.
@@ -210,7 +213,9 @@
 
 THRESHOLD, RECORD_INTERVAL
   Applied in the ``clk`` domain at a frame boundary (specification, Configuration in
-  the clk domain).
+  the clk domain). A bin flagged in the previous frame stays flagged down to
+  THRESHOLD minus 1,021, and never below the background (specification, Revision 1:
+  flag hysteresis).
 
 STATUS
   Sticky bits, set by the event and cleared by writing 1. CADENCE_ERROR is set by a
@@ -224,9 +229,10 @@
 FRAME_STATS
   Updated by each statistics message from the ``clk`` domain: FRAME_NUMBER is the low
   16 bits of the number of the last judged frame (0 for the first frame after the
-  datapath starts) and FLAG_COUNT the number of its flagged bins (0 to 512). Frame
-  *m*'s statistics reach FRAME_STATS and HISTORY between *c0* + 512 *m* + 1,578 and
-  *c0* + 512 *m* + 1,611 ``clk`` cycles (specification, Stream and frames).
+  datapath starts) and FLAG_COUNT the number of its flagged bins (0 to 512), held
+  bins included. Frame *m*'s statistics reach FRAME_STATS and HISTORY between *c0* +
+  512 *m* + 1,578 and *c0* + 512 *m* + 1,611 ``clk`` cycles (specification, Stream and
+  frames).
 
 PROBE
   Every write starts a new probe of bin BIN, also for the bin already requested, and
@@ -237,8 +243,8 @@
 
 PROBE_RESULT
   WORD is the bin's flag-state word (bit 15 the flag of the frame in which it was
-  captured, bits 14:0 the saturating count of flagged frames). VALID is set with
-  the first accepted result.
+  captured, bits 14:0 the saturating count of flagged frames, held frames included).
+  VALID is set with the first accepted result.
 
 HISTORY
   JOINED and ACTIVE come from the latest message that carries a frame, as FRAME_STATS
@@ -292,5 +298,9 @@
        accepted after ``hresetn`` until a new request has been sent
    * - ``rst_n`` while a probe is outstanding
      - the ``clk`` side forgets it; the snapshot sent after ``rst_n`` re-arms it
+   * - FLAG_EN written again soon after ``hresetn``, while bins are held
+     - order free: if the snapshot of the reset values is taken first, flagging stops
+       for at least one frame and no bin is held in the first active frame after it;
+       otherwise flagging carries on and held bins stay held
    * - probe result arriving in the cycle of a PROBE write
      - the result is dropped, even for the same bin; the new request is served
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -141,7 +141,8 @@
 * The background ``B_f[b]`` is the median (13th smallest) of the 25 values
   ``R_s[b+d]``, d = -2..2, over the five spectra *s* of the read set.
 * Bin *b* is flagged when flagging is active in frame *f* and
-  ``LP_f[b] > B_f[b] + THRESHOLD`` (17-bit sum, no wrap).
+  ``LP_f[b] > B_f[b] + THRESHOLD`` (17-bit sum, no wrap). A bin flagged in frame
+  *f-1* has a lower bound, given in Revision 1: flag hysteresis.
 * A flagged bin is replaced by zero (I and Q) on its way to the inverse FFT.
 
 Recording and the read set
@@ -2106,3 +2107,208 @@
 ``hresetn`` is asserted, the one change that the reports of the first full pass
 called for (sign-off's gate-level runs). A later RTL change needs a reason from a
 report, a review or a failing test, and its commit gives that reason.
+
+Revision 1: flag hysteresis
+---------------------------
+
+Revision 1 keeps a fading bin flagged. A bin that was flagged in the previous frame
+stays flagged while its log power exceeds background plus THRESHOLD minus a fixed
+3 dB. A carrier that sits near the threshold, or dies away over a few frames, is then
+removed in every frame instead of flickering in and out of the output. Nothing else
+in the function changes. The ID register reads 0x4C524602 (REVISION 2).
+
+Rule
+~~~~
+
+For frame *f* and bin *b*, with *T* the applied THRESHOLD::
+
+    H         = T - 1021   if T > 1021, else 0
+    held      = bit 15 of the bin's flag-state word as read for frame f
+    flag_f[b] = active_f and LP_f[b] > B_f[b] + (H if held else T)
+
+The sum is 17 bits wide and never wraps, as in the base compare. The compare is
+strict, so a held bin whose log power equals the hold bound is released.
+
+The word read for frame *f* is the one written back in frame *f-1*, so *held* is the
+final flag of the previous frame. In the RTL it is ``state_word[15]``, read without
+the mask that the count needs, because no frame is active before the first full frame
+of flag state has been written.
+
+Take THRESHOLD = 3,402 (10 dB). A bin is flagged from nothing when LP exceeds
+B + 3,402, and a held bin stays flagged while LP exceeds B + 2,381 (7.0 dB). In the
+frame after a flag, LP = B + 2,382 keeps the flag, while B + 2,381 releases it. A
+released bin is flagged again only once it exceeds B + 3,402.
+
+Hold margin
+~~~~~~~~~~~
+
+3 dB is 1,020.5 log-power units. The margin, ``HOLD_MARGIN`` = 1,021 in ``flagger``,
+rounds this half up, so the band between the flag bound and the hold bound is never
+narrower than 3 dB (1,021 units are 3.0015 dB). It is a constant, not a register.
+
+Low thresholds
+~~~~~~~~~~~~~~
+
+When THRESHOLD is 1,021 or less, the hold threshold saturates at zero. A held bin
+then stays flagged while its log power exceeds the background itself, and the hold
+bound never falls below the background. With THRESHOLD = 500, for example, a held bin
+stays flagged at B + 1 and is released at B. With THRESHOLD = 0 both bounds are the
+background, and the revision flags exactly as the base does.
+
+A THRESHOLD change moves both bounds from the frame in which it applies, so a bin
+flagged under the old value is held against the new one.
+
+First frames after a reset or a clear
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every frame judged with flagging not active writes bit 15 as 0, so the first active
+frame after a pause in flagging has no previous flag, and a bin between the two
+bounds is not flagged in it.
+
+* After ``rst_n`` or a schedule restart the join count starts from 0, so frames 0 to
+  9 are not active (interval 2). Frame 0 reads flag state that was never written,
+  and it writes every word back as 0.
+* A history clear keeps the flag state, but flagging stays inactive until five
+  spectra have joined again, and those frames write bit 15 as 0.
+* ``hresetn`` alone does not touch the ``clk`` side or its flag state. The snapshot
+  of the reset values, sent after release, turns FLAG_EN off from the frame after the
+  one that takes it. Once software sets FLAG_EN again, the first active frame has no
+  previous flag.
+
+For the testbench, an ``hresetn`` that ends within 300 ``clk`` cycles after
+FRAME_STATS first shows frame *k* acts like writes of the reset values at that time,
+which are taken at the start of frame *k+2* and apply from frame *k+3*.
+
+If FLAG_EN is written again before the snapshot of the reset values has been taken,
+the ``clk`` side may take only the newer snapshot. Flagging then carries on without a
+gap, and held bins stay held. The order is free, as the interface specification
+gives it.
+
+Held bins in the statistics
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A held bin is a flagged bin in every respect:
+
+* it leaves as zero (I and Q);
+* its flag-state word is written with bit 15 set and the count incremented,
+  saturating at 32,767;
+* it counts in the frame's FLAG_COUNT;
+* a probe that captures it returns the word as written back.
+
+For example, a bin that is flagged in frame 12 with a count of 0, and then held in
+frames 13 and 14, has the words 0x8001, 0x8002 and 0x8003.
+
+Verification
+~~~~~~~~~~~~
+
+The reference model repeats the rule bit for bit. The testbench run ``hysteresis``
+plays two cases from the model, the second started by ``rst_n`` alone, and compares
+every output slot, flag count and probe word. Their stimulus puts chosen bins at set
+heights over their background (LP - B, exact where the table gives one value, within
+40 units elsewhere); the case description lists the heights that it reached.
+
+.. list-table::
+   :header-rows: 1
+
+   * - check
+     - frames
+     - LP - B, and the expected flags
+   * - hold bound at 10 dB
+     - 12, 13
+     - 4,400, then exactly 2,382, 2,381 or 2,380 on three bins. Held only at 2,382.
+   * - no previous flag
+     - 12, 13
+     - 2,900, 3,000. Never flagged.
+   * - falling away
+     - 12 to 20
+     - 4,400, 3,000, 2,700, 2,450, 2,200, 3,000, 3,300, 3,700, 2,600. Flagged, held
+       for three frames, released, and flagged again only above 3,402, then held.
+   * - switched-off carrier
+     - 12 to 18
+     - A 14 dB carrier stops at the end of slot 4,351. Held in frame 17, which
+       holds its last half frame, and not flagged in frame 18.
+   * - THRESHOLD 500
+     - 26 to 32
+     - 1,800, then exactly 1 or 0, or -300, on three bins. Held only at 1. A fourth
+       bin falls away as 1,800, 300, 150, -200, 300, 800, 200.
+   * - history clear in frame 34
+     - 30 to 47
+     - 4,400 up to frame 43 (inactive from 34), then 3,000, 3,000, 4,400, 2,700.
+       Not flagged in 44 and 45, flagged in 46, held in 47.
+   * - ``hresetn`` alone after frame 48
+     - 46 to 55
+     - 4,400 up to frame 51 (FLAG_EN off in 51), then 3,000, 3,000, 4,400, 2,700.
+       Not flagged in 52 and 53, flagged in 54, held in 55.
+   * - ``rst_n`` alone
+     - 6 to 13
+     - 4,400 up to frame 9, then 3,000, 3,000, 4,400, 2,700. Not flagged in 10 and
+       11, flagged in 12, held in 13.
+
+Probes of the falling and the held bins check the counts of held frames.
+
+Whether bit 15 is ever used before its first write-back shows in no run, so a proof
+covers it (``make prove-eco1-held``). It shows by induction on the revision's RTL
+that the flagger is never active while ``state_ready`` is 0, whatever sequence of
+``clk`` resets, restarts, stream starts and stops, and configuration snapshots comes.
+The logic between the clocks and the memories' read data are free inputs of the
+proof, so it covers every ``hresetn`` and register write as well. It runs in
+functional mode only.
+
+Timing plan
+~~~~~~~~~~~
+
+The revision changes one path in ``u_flagger``. ``judge_threshold`` now passes the
+compare with 1,021 and the subtract, then a 2:1 mux selected by ``held``, before the
+17-bit adder and the compare that the base already has. Both ends are flops:
+``judge_threshold`` is the applied configuration and ``state_word`` is registered at
+the flag-state memory's read data. The compare still ends at the zeroing registers,
+the flag-state write data and the flag count. Compared with the base, the threshold
+operand of the adder gains the subtract and the mux, and ``state_word[15]`` reaches
+it through the mux select. The change logic is synthesized alone to take at most
+0.8 ns, against the 1.3 ns of slack that the base leaves after ``judge_threshold``.
+
+The layout change reports the worst slack at the endpoints that it touches, before
+and after, with the layout tool's extraction: setup at the slow corner, hold at the
+fast corner (run r13). Sign-off's own extraction reads the base's worst setup slack
+0.2 ns lower (+0.251 against +0.46 ns).
+
+.. list-table::
+   :header-rows: 1
+
+   * - endpoints
+     - setup, base
+     - setup, revision
+     - hold, base
+     - hold, revision
+   * - zeroing registers, real part
+     - 1.99
+     - 1.76
+     - 0.27
+     - 0.27
+   * - zeroing registers, imaginary part
+     - 1.53
+     - 1.30
+     - 0.23
+     - 0.23
+   * - flag-state write data
+     - 0.46
+     - 0.34
+     - 0.26
+     - 0.26
+   * - ``flag_q``
+     - 2.16
+     - 1.82
+     - 0.66
+     - 0.67
+   * - ``hrdata[0]``, ``hrdata[1]`` (ID read)
+     - 7.48, 7.52
+     - 7.33, 7.41
+     - 0.39
+     - 0.32
+
+The flag-state write data is the base's own critical path, from the log power
+through the compare and the count's increment. The change costs it 0.12 ns. The
+new register sits beside the compare that reads it, not at the memory's pin like
+the other bits of the word, because its read path has 1 ns of slack to spare. The
+routed repair buffers the memory's bit 15, whose long wire would otherwise load the
+pin beyond its 64 fF limit, and resizes cells on these paths (7 cells in all).
diff -ruN a/model/liger_model.py b/model/liger_model.py
--- a/model/liger_model.py
+++ b/model/liger_model.py
@@ -18,10 +18,15 @@
 COUNT_LIMIT = 0x7FFF
 FLAG_BIT = 0x8000
 
+# 3 dB (1,020.5 units) rounded up, so the hold band is never narrower than 3 dB
+HOLD_MARGIN = 1021
+
 ADDR_CTRL = 0x04
 ADDR_THRESHOLD = 0x08
 ADDR_RECORD_INTERVAL = 0x0C
 ADDR_PROBE = 0x1C
+# Not a register: hresetn alone, which returns every register to its reset value
+ADDR_HRESET = 0xFF
 CTRL_FLAG_EN = 0x1
 CTRL_HIST_CLEAR = 0x2
 BEFORE_STREAM = 0xFFFF
@@ -222,10 +227,19 @@
     return np.sort(values, axis=0)[MEDIAN_RANK]
 
 
-def judge(spectrum, background, threshold, active):
+def hold_threshold(threshold):
+    return threshold - HOLD_MARGIN if threshold > HOLD_MARGIN else 0
+
+
+def judge(spectrum, background, threshold, active, held=None):
+    """Flags of one frame; `held` marks the bins flagged in the frame before."""
     if not active:
         return np.zeros(BINS, dtype=bool)
-    return np.asarray(spectrum, dtype=np.int64) > np.asarray(background, dtype=np.int64) + threshold
+    spectrum = np.asarray(spectrum, dtype=np.int64)
+    if held is None:
+        held = np.zeros(spectrum.shape, dtype=bool)
+    limit = np.asarray(background, dtype=np.int64) + np.where(held, hold_threshold(threshold), threshold)
+    return spectrum > limit
 
 
 def update_state(words, flags, active):
@@ -288,8 +302,18 @@
                 registers.threshold = write.data & 0xFFFF
             elif write.address == ADDR_RECORD_INTERVAL:
                 registers.record_interval = write.data & 0x3F
+            elif write.address == ADDR_HRESET:
+                registers = Settings()
         taken.append(replace(registers))
 
+    # hresetn forgets an outstanding probe, so a probe must be answered first
+    resets = [write.frame for write in ordered if write.address == ADDR_HRESET]
+    for write in ordered:
+        if write.address != ADDR_PROBE:
+            continue
+        seen = -2 if write.frame is None else write.frame
+        if any(seen <= reset < seen + 4 for reset in resets):
+            raise ValueError(f"probe written at frame {write.frame} is still outstanding at hresetn")
     for write in ordered:
         if write.address == ADDR_PROBE:
             if write.frame is None:
@@ -428,7 +452,8 @@
         spectrum = log_power(real, imag)
         background = median25(list(read_set))
         threshold = applied.threshold if applied else 0
-        flags = judge(spectrum, background, threshold, active)
+        held = (words & FLAG_BIT) != 0
+        flags = judge(spectrum, background, threshold, active, held)
 
         # Recording counter
         recorded = counter == 0
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,10 +2,11 @@
 """Write the top-level test cases into tests/cases/, or expected results for a hand-made case."""
 
 import argparse
+import functools
 import math
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 import numpy as np
@@ -37,6 +38,25 @@
     noise_rms: float = 1000.0
     noise_segments: list = field(default_factory=list)
     notes: list = field(default_factory=list)
+    traces: list = field(default_factory=list)
+
+
+@dataclass
+class Trace:
+    """Log power of one bin over consecutive frames, given as heights over its background.
+
+    `expect` holds one letter a frame: F flagged on the full bound, H flagged only
+    on the hold bound, '.' not flagged, x flagging not active. Heights at the
+    positions in `exact` are met to the unit.
+    """
+    name: str
+    candidates: tuple
+    first_frame: int
+    heights: list
+    expect: str
+    exact: tuple = ()
+    bin: int | None = None
+    amplitudes: dict = field(default_factory=dict)
 
 
 # Stimulus
@@ -60,7 +80,7 @@
     return math.sqrt(noise_per_bin * 10 ** (level_db / 10)) / centre_gain
 
 
-def build_samples(case):
+def build_signal(case):
     generator = random.Random(case.seed)
     slots = case.frames * model.HOP
     noise = gaussian_noise(generator, slots, 1.0)
@@ -80,17 +100,40 @@
             present &= time < carrier.stop_frame * model.HOP
         signal = signal + np.where(present, tone, 0)
 
+    for trace in case.traces:
+        for frame, amplitude in trace.amplitudes.items():
+            signal = signal + trace_piece(slots, trace.bin, frame, amplitude)
+
     # Zero-rms segments are a stream stop, so the carriers go too
     for first_frame, last_frame, rms in case.noise_segments:
         if rms == 0:
             signal[first_frame * model.HOP: last_frame * model.HOP] = 0
+    return signal
+
+
+def trace_piece(slots, bin_index, frame, amplitude):
+    # A triangle over frame `frame`, peaking at its centre. Neighbouring triangles
+    # overlap by half, so the envelope of a trace is piecewise linear and its
+    # frames stay close to their own bin. All pieces have phase 0 on one time axis.
+    piece = np.zeros(slots, dtype=complex)
+    centre = frame * model.HOP
+    time = np.arange(max(centre - model.HOP, 0), min(centre + model.HOP, slots))
+    envelope = 1.0 - np.abs(time - centre) / model.HOP
+    piece[time] = amplitude * envelope * np.exp(2j * np.pi * bin_index * time / model.BINS)
+    return piece
 
+
+def quantize(signal):
     parts = np.stack([signal.real, signal.imag], axis=1)
     rounded = np.sign(parts) * np.floor(np.abs(parts) + 0.5)
     clipped = int(np.count_nonzero((rounded > 32767) | (rounded < -32768)))
     return np.clip(rounded, -32768, 32767).astype(np.int64), clipped
 
 
+def build_samples(case):
+    return quantize(build_signal(case))
+
+
 # File formats
 
 def write_lines(path, lines):
@@ -418,9 +461,294 @@
             write_at(24, CTRL, 1), write_at(29, PROBE, 300), write_at(32, CTRL, 0), write_at(36, PROBE, 100)],
         carriers=[Carrier(300, 40), Carrier(100.5, 35)]))
 
+    cases += hysteresis_cases()
     return cases
 
 
+# Hysteresis cases. Carriers on bin centres, with an envelope set frame by
+# frame, put chosen bins at exact heights over their background.
+
+REACHABLE = {int(value) for value in model.LOG_FRACTION}
+HEIGHT_TOLERANCE = 40
+DESIGN_PASSES = 12
+FULL = 4400
+BETWEEN = 3000
+HOLD_TEN_DB = model.hold_threshold(TEN_DB)
+LOW_THRESHOLD = 500
+
+
+def candidate_bins(slot):
+    # Traces sit 32 bins apart, so the spread of one trace's envelope stays off the others
+    base = 16 + 32 * slot
+    return tuple(range(base, base + 12, 2))
+
+
+# The design takes several seconds, so it runs once a process
+@functools.lru_cache(maxsize=None)
+def hysteresis_cases():
+    main = Case(
+        "hysteresis",
+        "Flag hysteresis. Bins at exact heights over their background in the frame after a flag, "
+        "a bin that falls away over several frames, a switched-off carrier, THRESHOLD 500 (below "
+        "3 dB), and the first active frames after a history clear and after hresetn alone. "
+        "THRESHOLD 10 dB and RECORD_INTERVAL 2 before the stream.",
+        seed=8, frames=62, noise_rms=6000.0,
+        writes=standard_setup() + [
+            write_at(12, PROBE, 0), write_at(15, PROBE, 0),
+            write_at(20, THRESHOLD, LOW_THRESHOLD),
+            write_at(26, PROBE, 0),
+            write_at(31, THRESHOLD, TEN_DB), write_at(31, CTRL, 3),
+            write_at(48, model.ADDR_HRESET, 0),
+            write_at(49, THRESHOLD, TEN_DB), write_at(49, INTERVAL, 2), write_at(49, CTRL, 1),
+            write_at(53, PROBE, 0)],
+        traces=[
+            Trace("hold bound plus one", candidate_bins(0), 12, [FULL, HOLD_TEN_DB + 1], "FH", exact=(1,)),
+            Trace("at the hold bound", candidate_bins(1), 12, [FULL, HOLD_TEN_DB], "F.", exact=(1,)),
+            Trace("hold bound minus one", candidate_bins(2), 12, [FULL, HOLD_TEN_DB - 1], "F.", exact=(1,)),
+            Trace("between the bounds with no flag before", candidate_bins(3), 12, [2900, BETWEEN], ".."),
+            Trace("falling away", candidate_bins(4), 12, [FULL, 3000, 2700, 2450, 2200, 3000, 3300, 3700, 2600],
+                  "FHHH...FH"),
+            Trace("low threshold, background plus one", candidate_bins(6), 26, [1800, 1], "FH", exact=(1,)),
+            Trace("low threshold, at the background", candidate_bins(7), 26, [1800, 0], "F.", exact=(1,)),
+            Trace("low threshold, below the background", candidate_bins(8), 26, [1800, -300], "F."),
+            Trace("low threshold, falling away", candidate_bins(9), 26, [1800, 300, 150, -200, 300, 800, 200],
+                  "FHH..FH"),
+            Trace("history clear", candidate_bins(10), 30, [FULL] * 14 + [BETWEEN, BETWEEN, FULL, 2700],
+                  "FFFF" + "x" * 10 + "..FH"),
+            Trace("hresetn alone", candidate_bins(11), 46, [FULL] * 6 + [BETWEEN, BETWEEN, FULL, 2700],
+                  "FFFFFx..FH"),
+        ],
+        notes=["THRESHOLD applies as 10 dB up to frame 22, 500 in 23 to 33 and 10 dB from 34. "
+               "The history clear takes effect at the start of frame 34, and flagging is active again "
+               "from frame 44. Config line FF at frame 48 is hresetn alone: the reset values are taken "
+               "at frame 50 and apply in frame 51 (FLAG_EN 0), and the writes at frame 49 apply from "
+               "frame 52."])
+    switched_off_carrier(main, candidate_bins(5))
+
+    reset = Case(
+        "hysteresis_clk_reset",
+        "Flag hysteresis after rst_n alone: a bin flagged in the frames before flagging becomes "
+        "active is between the bounds in the first active frame and is not flagged. "
+        "THRESHOLD 10 dB and RECORD_INTERVAL 2 before the stream.",
+        seed=9, frames=20, noise_rms=6000.0,
+        writes=standard_setup(),
+        traces=[Trace("first active frame after rst_n", candidate_bins(3), 6, [FULL] * 4 + [BETWEEN, BETWEEN, FULL, 2700],
+                      "xxxx..FH")])
+    design_traces(main)
+    design_traces(reset)
+
+    # The probes read the words of held bins, so they take their bins once these are chosen
+    bins = {trace.name: trace.bin for trace in main.traces}
+    probed = {12: "falling away", 15: "falling away", 26: "low threshold, falling away", 53: "hresetn alone"}
+    main.writes = [replace(write, data=bins[probed[write.frame]]) if write.address == PROBE else write
+                   for write in main.writes]
+    return [main, reset]
+
+
+# A steady carrier whose half frame after the switch-off sits between the bounds
+def switched_off_carrier(case, candidates):
+    for position in candidates:
+        trial = replace(case, carriers=[Carrier(position, 14, start_frame=11, stop_frame=17)], traces=[])
+        samples, _ = build_samples(trial)
+        result = model.run(samples, trial.writes)
+        heights = result.spectra[:, position] - result.backgrounds[:, position]
+        if (heights[12:17].min() > TEN_DB + 300 and HOLD_TEN_DB + 150 < heights[17] < TEN_DB - 150
+                and heights[18] < HOLD_TEN_DB - 300):
+            case.carriers.append(Carrier(position, 14, start_frame=11, stop_frame=17))
+            case.traces.append(Trace("switched-off carrier", (position,), 12, [], "FFFFFH.", bin=position))
+            return
+    raise SystemExit(f"{case.name}: no bin among {candidates} suits the switched-off carrier")
+
+
+def frame_block(signal, frame):
+    block = np.zeros(model.BINS, dtype=complex)
+    first = model.HOP * (frame - 1)
+    start = max(first, 0)
+    block[start - first:] = signal[start:first + model.BINS]
+    return block
+
+
+def exact_bin(block, bin_index):
+    samples, _ = quantize(block)
+    window = model.window_table(16)
+    windowed = (samples * window[:, None] + (1 << 15)) >> 16
+    real, imag = model.fft512(windowed[:, 0], windowed[:, 1], 16)
+    index = model.BIT_REVERSED[bin_index]
+    return int(real[index]), int(imag[index])
+
+
+def exact_log_power(block, bin_index):
+    real, imag = exact_bin(block, bin_index)
+    return int(model.log_power(real, imag))
+
+
+def float_bin(block, bin_index):
+    windowed = block * model.window_table(16) / 65536
+    real, imag = model.fft512(windowed.real, windowed.imag, exact=False)
+    index = model.BIT_REVERSED[bin_index]
+    return complex(real[index], imag[index])
+
+
+def solve_amplitude(base_block, unit_block, bin_index, target, exact):
+    """Amplitude of one frame's piece that puts the bin's log power at `target`."""
+    gain = float_bin(unit_block, bin_index)
+    rest = float_bin(base_block, bin_index)
+    power = 2.0 ** (target / 1024)
+
+    # A positive real amplitude keeps the trace in one phase and its envelope
+    # smooth. Where the noise in the bin leaves no real root, the piece scales
+    # the bin's value in its own phase.
+    quadratic = abs(gain) ** 2
+    linear = 2 * (gain * rest.conjugate()).real
+    constant = abs(rest) ** 2 - power
+    discriminant = linear ** 2 - 4 * quadratic * constant
+    if discriminant >= 0:
+        start = complex((-linear + math.sqrt(discriminant)) / (2 * quadratic))
+    else:
+        start = (rest * math.sqrt(power) / abs(rest) - rest) / gain
+    value = gain * start + rest
+    outward = (value / abs(value) if abs(value) > 0 else 1.0) / gain
+
+    def error(amplitude):
+        return exact_log_power(base_block + amplitude * unit_block, bin_index) - target
+
+    # Bisect outwards for the first amplitude that reaches the target
+    step = 0.01 * max(abs(value), 5.0)
+    low, high = 0.0, step
+    if error(start) >= 0:
+        low, high = -step, 0.0
+        while error(start + low * outward) >= 0 and low > -abs(value):
+            low, high = 2 * low, low
+    else:
+        while error(start + high * outward) < 0 and high < 4 * abs(value) + 100:
+            low, high = high, 2 * high
+    for _ in range(40):
+        middle = (low + high) / 2
+        if error(start + middle * outward) >= 0:
+            high = middle
+        else:
+            low = middle
+    best = start + high * outward
+    if error(best) == 0 or not exact:
+        return best
+
+    # The bin's value is a pair of integers, and one log-power value is a thin
+    # ring of them that a path outwards can step over. Aim at the nearest pairs
+    # on the ring instead.
+    real, imag = exact_bin(base_block + best * unit_block, bin_index)
+    offsets = np.arange(-64, 65)
+    pairs_real, pairs_imag = np.meshgrid(real + offsets, imag + offsets)
+    on_ring = model.log_power(pairs_real, pairs_imag) == target
+    distance = np.hypot(pairs_real - real, pairs_imag - imag)
+    for index in np.argsort(np.where(on_ring, distance, np.inf), axis=None)[:60]:
+        if not on_ring.flat[index]:
+            break
+        aim = best + complex(pairs_real.flat[index] - real, pairs_imag.flat[index] - imag) / gain
+        for nudge in sorted((complex(real_step, imag_step) for real_step in np.arange(-1.5, 1.6, 0.5)
+                             for imag_step in np.arange(-1.5, 1.6, 0.5)), key=abs):
+            amplitude = aim + nudge / gain
+            if error(amplitude) == 0:
+                return amplitude
+    return best
+
+
+def choose_bin(case, trace, backgrounds):
+    """The next candidate on which every exact height is a value that the log table gives."""
+    position = trace.candidates.index(trace.bin) + 1 if trace.bin in trace.candidates else 0
+    for candidate in trace.candidates[position:]:
+        targets = [int(backgrounds[trace.first_frame + index, candidate]) + trace.heights[index]
+                   for index in trace.exact]
+        if all(target % 1024 in REACHABLE for target in targets):
+            trace.bin = candidate
+            trace.amplitudes = {}
+            return
+    raise SystemExit(f"{case.name}: no bin among {trace.candidates} can meet '{trace.name}'")
+
+
+def design_traces(case):
+    slots = case.frames * model.HOP
+    designed = [trace for trace in case.traces if trace.heights]
+    samples, _ = build_samples(replace(case, traces=[]))
+    backgrounds = model.run(samples, case.writes).backgrounds
+    for trace in designed:
+        choose_bin(case, trace, backgrounds)
+
+    # Each pass measures the backgrounds once and sets the piece of every frame
+    # that misses its height. A trace whose exact height is still missed after
+    # the passes moves to its next candidate bin.
+    frames = sorted({frame for trace in designed
+                     for frame in range(trace.first_frame, trace.first_frame + len(trace.heights))})
+    for _ in range(len(designed) + 1):
+        for _ in range(DESIGN_PASSES):
+            signal = build_signal(case)
+            result = model.run(quantize(signal)[0], case.writes)
+            missed = set()
+            for frame in frames:
+                # exact heights last, so the rounding of a later piece cannot move them
+                order = sorted(designed, key=lambda trace: frame - trace.first_frame in trace.exact)
+                for trace in order:
+                    position = frame - trace.first_frame
+                    if not 0 <= position < len(trace.heights):
+                        continue
+                    target = int(result.backgrounds[frame, trace.bin]) + trace.heights[position]
+                    tolerance = 0 if position in trace.exact else HEIGHT_TOLERANCE
+                    if abs(exact_log_power(frame_block(signal, frame), trace.bin) - target) <= tolerance:
+                        continue
+                    missed.add(trace.name)
+                    signal = signal - trace_piece(slots, trace.bin, frame, trace.amplitudes.get(frame, 0.0))
+                    unit = frame_block(trace_piece(slots, trace.bin, frame, 1.0), frame)
+                    trace.amplitudes[frame] = solve_amplitude(frame_block(signal, frame), unit, trace.bin, target,
+                                                              tolerance == 0)
+                    signal = signal + trace_piece(slots, trace.bin, frame, trace.amplitudes[frame])
+            if not missed:
+                return
+        for trace in designed:
+            if trace.name in missed:
+                choose_bin(case, trace, result.backgrounds)
+    raise SystemExit(f"{case.name}: the traces did not settle")
+
+
+def trace_notes(case, result):
+    """Checks every trace against its letters and lists the heights met."""
+    notes = []
+    for trace in case.traces:
+        length = len(trace.expect)
+        words = []
+        for position in range(length):
+            frame = trace.first_frame + position
+            height = int(result.spectra[frame, trace.bin]) - int(result.backgrounds[frame, trace.bin])
+            applied = result.schedule.applied[frame]
+            threshold = applied.threshold if applied else 0
+            flagged = bool(result.flags[frame, trace.bin])
+            letter = trace.expect[position]
+            faults = []
+            if trace.heights:
+                tolerance = 0 if position in trace.exact else HEIGHT_TOLERANCE
+                if abs(height - trace.heights[position]) > tolerance:
+                    faults.append(f"height {height} instead of {trace.heights[position]}")
+            if flagged != (letter in "FH"):
+                faults.append("flagged" if flagged else "not flagged")
+            if letter == "F" and height <= threshold:
+                faults.append("not over the full bound")
+            if letter == "H" and not (model.hold_threshold(threshold) < height <= threshold
+                                      and result.flags[frame - 1, trace.bin]):
+                faults.append("not held")
+            if letter == "x" and result.stats[frame].active:
+                faults.append("flagging active")
+            if faults:
+                raise SystemExit(f"{case.name}: '{trace.name}', bin {trace.bin}, frame {frame}: {', '.join(faults)}")
+            words.append(f"{height} {letter}")
+        if trace.expect[0] == "." and result.flags[trace.first_frame - 1, trace.bin]:
+            raise SystemExit(f"{case.name}: '{trace.name}', bin {trace.bin} flagged before its first frame")
+        last = trace.first_frame + length - 1
+        notes.append(f"Bin {trace.bin}, {trace.name}, frames {trace.first_frame} to {last}: "
+                     f"LP - B and flag {', '.join(words)}.")
+    if case.traces:
+        notes.append("Letters: F flagged on the full bound, H flagged only on the hold bound, . not flagged, "
+                     "x flagging not active.")
+    return notes
+
+
 def case_notes(case, result):
     notes = []
     if case.name == "bursts":
@@ -441,6 +769,7 @@
     if case.name == "toggle":
         gate = [frame for frame, entry in enumerate(result.stats) if entry.gate_open]
         notes.append(f"Median clock gate open in frames {frame_ranges(gate)}.")
+    notes += trace_notes(case, result)
     if case.name in ("interval", "interval_max"):
         joins = [entry.join_count for entry in result.stats]
         changes = [f"{frame}: {count}" for frame, count in enumerate(joins)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -221,6 +221,45 @@
     assert list(model.update_state(words, np.zeros(5, dtype=bool), False)) == [0x7FFE, 0x7FFF, 0x7FFF, 0x0005, 0x0003]
 
 
+@test
+def hold_threshold_saturates():
+    assert model.HOLD_MARGIN == 1021
+    thresholds = (0, 500, 1021, 1022, TEN_DB, 0xFFFF)
+    assert [model.hold_threshold(value) for value in thresholds] == [0, 0, 0, 1, 2381, 0xFFFF - 1021]
+
+
+@test
+def held_bins_use_the_hold_bound():
+    judge = model.judge
+    background = np.full(6, 1000)
+    held = np.array([True, True, True, False, False, True])
+    spectrum = 1000 + np.array([2382, 2381, 2380, 3403, 3402, 1])
+    assert list(judge(spectrum, background, TEN_DB, True, held)) == [True, False, False, True, False, False]
+    spectrum = 1000 + np.array([1, 0, -1, 501, 500, 1])
+    assert list(judge(spectrum, background, 500, True, held)) == [True, False, False, True, False, True]
+    assert list(judge(spectrum, background, 0, True, held)) == list(judge(spectrum, background, 0, True))
+    assert not judge(spectrum, background, 500, False, held).any()
+
+    # no wrap at the top of the range
+    top = np.full(6, 65535)
+    assert not judge(top, top, 0xFFFF, True, held).any()
+
+
+@test
+def hysteresis_cases_meet_their_plan():
+    for case in make_cases.hysteresis_cases():
+        samples, _ = make_cases.build_samples(case)
+        result = model.run(samples, case.writes)
+        try:
+            make_cases.trace_notes(case, result)
+        except SystemExit as error:
+            raise AssertionError(str(error)) from None
+        if case.name == "hysteresis":
+            falling = next(trace.bin for trace in case.traces if trace.name == "falling away")
+            assert [int(word) for word in result.words[12:17, falling]] == [0x8001, 0x8002, 0x8003, 0x8004, 0x0004]
+            assert result.probes[0] == (falling, 0x8002, 0x8003)
+
+
 # Frame-level rules
 
 @test
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;
   localparam logic [7:0] HISTORY_ADDRESS         = 8'h24;
 
-  localparam logic [31:0]               ID_VALUE        = 32'h4C52_4601;
+  localparam logic [31:0]               ID_VALUE        = 32'h4C52_4602;
   localparam logic [LOG_WIDTH-1:0]      THRESHOLD_RESET = 16'h0D4A;
   localparam logic [INTERVAL_WIDTH-1:0] INTERVAL_RESET  = 6'd8;
   localparam logic [2:0]                HSIZE_WORD      = 3'd2;
diff -ruN a/rtl/flagger.sv b/rtl/flagger.sv
--- a/rtl/flagger.sv
+++ b/rtl/flagger.sv
@@ -1,5 +1,6 @@
 // Compare, zeroing and flag state of every bin. Bin b is flagged when flagging is
-// active in its frame and LP[b] > B[b] + THRESHOLD, and a flagged bin leaves as zero.
+// active in its frame and LP[b] > B[b] + THRESHOLD, or, if it was flagged in the
+// previous frame, LP[b] > B[b] + THRESHOLD - HOLD_MARGIN. A flagged bin leaves as zero.
 // Its flag-state word (the flag and a saturating count of flagged frames) is read two
 // cycles ahead and written back one cycle after the compare. The flags of each frame
 // are counted and sent with the frame's statistics, together with a captured probe.
@@ -101,13 +102,24 @@
     state_word <= state_read_data;
   end
 
-  // compare
-  logic [LOG_WIDTH:0]   limit;
-  logic                 flag;
+  // compare, with the lower bound for a bin flagged in the previous frame
+  localparam logic [LOG_WIDTH-1:0] HOLD_MARGIN = 16'd1021;
+
+  logic                   held;
+  logic [LOG_WIDTH-1:0]   hold_threshold;
+  logic [LOG_WIDTH:0]     limit;
+  logic                   flag;
   logic [COUNT_WIDTH-1:0] count_old;
   logic [COUNT_WIDTH-1:0] count_new;
 
-  assign limit = background + judge_threshold;
+  // The flag bit needs no mask like the count's below, because no frame is
+  // active before the first full frame of flag state has been written.
+  assign held = state_word[15];
+
+  // 3 dB is 1,020.5 units. The margin rounds it up, and the hold threshold
+  // saturates at zero, so the hold bound never falls below the background.
+  assign hold_threshold = (judge_threshold > HOLD_MARGIN) ? judge_threshold - HOLD_MARGIN : '0;
+  assign limit = background + (held ? hold_threshold : judge_threshold);
   assign flag = judge_active && ({1'b0, power} > limit);
 
   // The memory holds no valid word until its first full frame has been written.
diff -ruN a/tb/liger_rfi_tb.sv b/tb/liger_rfi_tb.sv
--- a/tb/liger_rfi_tb.sv
+++ b/tb/liger_rfi_tb.sv
@@ -37,7 +37,9 @@
   localparam logic [7:0] ADDR_PROBE        = 8'h1C;
   localparam logic [7:0] ADDR_PROBE_RESULT = 8'h20;
   localparam logic [7:0] ADDR_HISTORY      = 8'h24;
-  localparam logic [31:0] ID_VALUE = 32'h4C52_4601;
+  // config.hex lines with this address stand for hresetn alone, not a write
+  localparam logic [7:0] ADDR_HRESET       = 8'hFF;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_4602;
 
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
   localparam logic [1:0] TRANS_BUSY   = 2'b01;
@@ -1192,12 +1194,30 @@
     service_status();
     for (int index = 0; index < config_count; index++) begin
       if (!config_done[index] && int'(config_lines[index][63:48]) == frame) begin
-        bus_write(config_lines[index][39:32], config_lines[index][31:0]);
+        if (config_lines[index][39:32] == ADDR_HRESET)
+          case_hreset();
+        else
+          bus_write(config_lines[index][39:32], config_lines[index][31:0]);
         config_done[index] = 1;
       end
     end
   endtask
 
+  // The model takes hresetn as writes of the reset values seen at this frame,
+  // so the reset must end inside the same window as a write.
+  task automatic case_hreset();
+    hresetn = 1'b0;
+    note("hresetn asserted");
+    wait_hclk(RESET_MIN_HCLK);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    wait_hclk(RESET_FIRST_EDGE);
+    if (clk_cycle - last_message_cycle > WRITE_WINDOW)
+      fail($sformatf("bench: hresetn ended %0d cycles after the statistics of frame %0d", clk_cycle - last_message_cycle,
+                     last_frame));
+  endtask
+
   // A message that names no new judged frame carries status alone, such as
   // CONFIGURED after a reset or a snapshot: it repeats the frame of the last
   // message, or names a frame that the schedule cannot have judged yet. A
@@ -1657,13 +1677,25 @@
   // Cases from the reference model
   // ---------------------------------------------------------------------------
 
-  task automatic run_case(input string name, input bit figures);
+  task automatic run_case(input string name, input bit figures, input bit clk_reset_alone = 0);
     longint limit;
     int record;
     int schedules_before;
     if (!load_case(name))
       return;
-    reset_both(20);
+    if (clk_reset_alone) begin
+      stream_mode = STREAM_IDLE;
+      #(0.3);
+      rst_n = 1'b0;
+      note("rst_n asserted");
+      wait_hclk(RESET_MIN_HCLK);
+      @(posedge clk);
+      #(DRIVE_DELAY);
+      rst_n = 1'b1;
+      wait_hclk(4);
+    end else begin
+      reset_both(20);
+    end
     case_active = 1;
     case_frames_checked = 0;
     case_outputs_checked = 0;
@@ -3056,6 +3088,10 @@
       "reset_min": test_reset_min();
       "ahb": test_ahb();
       "cadence": test_cadence();
+      "hysteresis": begin
+        run_case("hysteresis", 0);
+        run_case("hysteresis_clk_reset", 0, 1);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_clk(8);
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -8,7 +8,7 @@
 build=${BENCH_BUILD:-build/bench}
 mkdir -p "$build"
 
-runs=(workload tones bursts edges toggle interval reset_clk reset_hclk reset_min ahb cadence)
+runs=(workload tones bursts edges toggle interval reset_clk reset_hclk reset_min ahb cadence hysteresis)
 if [ $# -gt 0 ]; then
   runs=("$@")
 fi
