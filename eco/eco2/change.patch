diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=reset_hclk",
       "+test=reset_min",
       "+test=ahb",
-      "+test=cadence"
+      "+test=cadence",
+      "+test=alarm"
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
+     - 0x4C524603
+     - bits 7:0 REVISION, bits 31:8 0x4C5246
    * - 0x04
      - CTRL
      - RW
@@ -174,12 +174,12 @@
      - STATUS
      - RW1C
      - 0
-     - bit 0 CADENCE_ERROR, bit 1 SCHEDULE_RESTART, bit 2 PROBE_DONE
+     - bit 0 CADENCE_ERROR, bit 1 SCHEDULE_RESTART, bit 2 PROBE_DONE, bit 3 FLAG_ALARM
    * - 0x14
      - IRQ_ENABLE
      - RW
      - 0
-     - bits 2:0, one for each STATUS bit
+     - bits 3:0, one for each STATUS bit
    * - 0x18
      - FRAME_STATS
      - RO
@@ -203,6 +203,10 @@
 
 Bits not listed read 0 and ignore writes. Addresses from 0x28 to 0xFC are unmapped.
 
+ID
+  Bits 31:8 hold "LRF" in ASCII. REVISION is 1 in the base layout, 2 in revision 1
+  and 3 in revision 2, which adds STATUS.FLAG_ALARM.
+
 CTRL
   FLAG_EN enables flagging. HIST_CLEAR empties the history: the join count returns to
   0, a pending join is cancelled and recording starts again with the next frame.
@@ -215,8 +219,12 @@
 STATUS
   Sticky bits, set by the event and cleared by writing 1. CADENCE_ERROR is set by a
   misplaced or missing input valid, SCHEDULE_RESTART by a schedule restart, and
-  PROBE_DONE when a probe result is accepted. An event reaches STATUS within 17
-  ``hclk`` cycles of the ``clk`` edge at which it occurs.
+  PROBE_DONE when a probe result is accepted. FLAG_ALARM is set by a statistics
+  message whose frame has more than 64 flagged bins, in the ``hclk`` cycle in which
+  FRAME_STATS takes that FLAG_COUNT. A count of 65 sets it and 64 does not. A message
+  that carries no frame (an event or a change of CONFIGURED alone) never sets it. An
+  event reaches STATUS within 17 ``hclk`` cycles of the ``clk`` edge at which it
+  occurs.
 
 IRQ_ENABLE
   ``irq`` is high while any STATUS bit is set whose enable bit is set.
@@ -292,5 +300,12 @@
        accepted after ``hresetn`` until a new request has been sent
    * - ``rst_n`` while a probe is outstanding
      - the ``clk`` side forgets it; the snapshot sent after ``rst_n`` re-arms it
+   * - ``rst_n`` with FLAG_ALARM set
+     - the bit stays set. Statistics still waiting on the ``clk`` side are lost, and a
+       message that the reset cuts arrives once or not at all
+   * - ``hresetn`` while frames are judged
+     - FLAG_ALARM is cleared. A message in flight is dropped or arrives after the
+       release, followed by the newest frame judged during the reset, and either can
+       set the bit. The frames judged in between never reach the registers
    * - probe result arriving in the cycle of a PROBE write
      - the result is dropped, even for the same bin; the new request is served
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -2106,3 +2106,131 @@
 ``hresetn`` is asserted, the one change that the reports of the first full pass
 called for (sign-off's gate-level runs). A later RTL change needs a reason from a
 report, a review or a failing test, and its commit gives that reason.
+
+Revision 2: flag-count alarm
+----------------------------
+
+Revision 2 adds one sticky status bit, STATUS.FLAG_ALARM (bit 3), which is set when a
+frame flags more than 64 bins. A frame with 65 or more flagged bins sets it, and a
+frame with exactly 64 does not. It behaves like the three base bits: a write of 1
+clears it, a write of 1 in the cycle in which a frame sets it leaves it set, and
+IRQ_ENABLE bit 3 is its enable, so ``irq`` is still high while any STATUS bit is set
+whose enable bit is set. The ID register's REVISION field reads 3. The interface
+specification gives the register fields.
+
+We judge the count in the ``hclk`` domain, in the register file, when the frame's
+statistics message arrives. The alarm takes the same flag count that FRAME_STATS takes
+in that cycle, so once a read of FRAME_STATS has shown a count above 64, every later
+read of STATUS shows FLAG_ALARM until software clears it. Only a message that carries
+a frame can set the bit. A message sent for an event alone still holds the flag count
+of the last frame in its payload, and without that condition it would set the alarm
+again after a clear.
+
+Every frame's statistics reach the register file while both clocks run and
+``hresetn`` is high. The ``clk`` side sends them at a fixed cycle of each frame, and a
+message takes one four-phase handshake of about 8 ``hclk`` cycles (160 ns), against
+4,096 ns between frames. A frame that meets a message in flight (an event) waits in
+the pending buffer for that one handshake. The ``hclk`` side pulses ``msg_valid`` once
+for each message, and the register file's clock gate opens for it whatever the bus is
+doing, so an AHB access in the same cycle, a STATUS write included, never hides a
+message. Frames are merged only while ``hresetn`` holds the ``hclk`` side: the
+``clk`` side keeps one request waiting, each new frame replaces the pending
+statistics, and after the release only the waiting message and the newest frame
+judged during the reset arrive.
+
+What each reset does to the alarm:
+
+* ``rst_n`` alone leaves FLAG_ALARM and its enable as they are, like every register.
+  A message that the reset cuts arrives once or not at all, because its payload
+  flops hold still, and statistics still waiting on the ``clk`` side are lost. Frames
+  start again at 0 after the release, and the alarm judges their counts as before.
+* ``hresetn`` clears FLAG_ALARM and IRQ_ENABLE bit 3, and ``irq`` falls. A message in
+  flight is dropped or arrives after the release, and the newest frame judged during
+  the reset follows it. Either sets FLAG_ALARM if its frame flagged more than 64 bins.
+
+The change is confined to ``ahb_regs``. Two flops are added, ``status[3]`` and
+``irq_enable[3]``. Both run on the register file's gated clock and are reset by the
+internal ``hclk`` reset like their neighbours, so they join the ``u_regs`` clock
+leaves and scan chain 7. No existing flop changes its next-state function. The
+logic added is the compare of ``msg_flag_count`` with 64, its AND with ``msg_valid``
+and ``msg_frame_valid``, bit 3 of the STATUS and IRQ_ENABLE read data, one more term
+in the OR that drives ``irq``, and bit 1 of the ID constant (REVISION 0x01 becomes
+0x03). We estimate it at under 20 cells, against the 150 that a revision may add.
+
+The testbench run ``alarm`` plays a case from the reference model twice, with
+``rst_n`` between the two passes. The case is silence with three combs of tones on bin
+centres, each filling exactly one frame, so that frame 22 flags exactly 64 bins,
+frames 26 and 34 flag 65, and every other frame none. RECORD_INTERVAL 4 records only
+frames 0, 4, 8 and so on, so no comb enters the history and the background stays that
+of silence. Every case run also holds STATUS.FLAG_ALARM to the flag counts that it
+reads from FRAME_STATS.
+
+.. list-table::
+   :header-rows: 1
+
+   * - step
+     - expected
+   * - frame 22, 64 flagged bins
+     - STATUS reads 0
+   * - frame 26, 65 flagged bins
+     - STATUS reads 0x8, and ``irq`` follows IRQ_ENABLE bit 3 (0x8, 0x7, 0xF, 0x0)
+   * - write of 1, then a missing valid in silence before frame 27 arrives, so that
+       its message carries no frame and the count 65
+     - STATUS reads 0x1
+   * - write of 1 taken in the ``hclk`` cycle in which frame 34 sets the bit
+     - the bit stays set
+   * - ``rst_n`` alone in mid-stream with register traffic, then STATUS and IRQ_ENABLE
+       read at the first two ``hclk`` edges after the release
+     - both read 0x8, and STATUS still does after the first frames of the new schedule
+   * - the case again, after a write of 1
+     - frame 22 leaves the bit clear and frame 26 sets it
+   * - ``hresetn`` alone in mid-traffic with STATUS read in the first cycle after it,
+       then a second pulse with IRQ_ENABLE read in that cycle
+     - both read 0, and ``irq`` is low
+
+The collision needs the arrival edge of frame 34's message. Five frames are exactly
+1,024 ``hclk`` periods, so frame 29's message arrives at the same edge after the same
+``clk`` cycle, and the run measures it there.
+
+Timing plan
+~~~~~~~~~~~
+
+All changed paths lie in the ``hclk`` domain of ``u_regs``. One runs from the
+``msg_flag_count`` flops through the compare with 64 into ``status[3]``, the others
+from ``status[3]`` and ``irq_enable[3]`` through the read mux to ``hrdata`` and
+through the OR to ``irq``. Every one of them has over 7 ns of setup slack in the
+base, so the change needs no repair. Its cells are placed beside the register file,
+and three buffers keep the kit's fanout limit of 8 on the nets that it joins (two
+address bits and the internal reset). Worst slack with the layout tool's extraction,
+setup at the slow corner and hold at the fast corner, before and after the change
+(run r14):
+
+.. list-table::
+   :header-rows: 1
+
+   * - endpoints
+     - setup, base
+     - setup, revision
+     - hold, base
+     - hold, revision
+   * - STATUS bits
+     - 8.15
+     - 7.86
+     - 0.21
+     - 0.21
+   * - IRQ_ENABLE bits
+     - 8.27
+     - 8.27
+     - 0.19
+     - 0.18
+   * - ``hrdata[1]``, ``hrdata[3]``
+     - 7.52, 7.39
+     - 7.33, 7.26
+     - 0.39, 0.38
+     - 0.34, 0.36
+   * - ``irq``
+     - 8.92
+     - 8.77
+     - 0.37
+     - 0.34
+
diff -ruN a/model/liger_model.py b/model/liger_model.py
--- a/model/liger_model.py
+++ b/model/liger_model.py
@@ -17,6 +17,7 @@
 MEDIAN_RANK = 12
 COUNT_LIMIT = 0x7FFF
 FLAG_BIT = 0x8000
+FLAG_ALARM_COUNT = 64
 
 ADDR_CTRL = 0x04
 ADDR_THRESHOLD = 0x08
@@ -359,6 +360,11 @@
     recorded: bool
     gate_open: bool
 
+    @property
+    def alarm(self):
+        # sets STATUS.FLAG_ALARM when its statistics message arrives
+        return self.flag_count > FLAG_ALARM_COUNT
+
 
 @dataclass
 class Result:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,6 +27,14 @@
 
 
 @dataclass
+class Comb:
+    """Tones on bin centres, present for exactly the 512 samples of one frame."""
+    frame: int
+    count: int
+    amplitude: float = 2000.0
+
+
+@dataclass
 class Case:
     name: str
     description: str
@@ -34,6 +42,7 @@
     frames: int
     writes: list
     carriers: list = field(default_factory=list)
+    combs: list = field(default_factory=list)
     noise_rms: float = 1000.0
     noise_segments: list = field(default_factory=list)
     notes: list = field(default_factory=list)
@@ -60,6 +69,23 @@
     return math.sqrt(noise_per_bin * 10 ** (level_db / 10)) / centre_gain
 
 
+def comb_bins(count):
+    return [round(index * model.BINS / count) % model.BINS for index in range(count)]
+
+
+def comb_signal(comb, slots):
+    # Schroeder phases keep the crest factor of the sum low, so that no input value clips.
+    time = np.arange(model.BINS)
+    burst = np.zeros(model.BINS, dtype=complex)
+    for index, position in enumerate(comb_bins(comb.count)):
+        phase = math.pi * index * index / comb.count
+        burst += comb.amplitude * np.exp(1j * (2 * np.pi * position * time / model.BINS + phase))
+    signal = np.zeros(slots, dtype=complex)
+    first = model.HOP * (comb.frame - 1)
+    signal[first: first + model.BINS] = burst
+    return signal
+
+
 def build_samples(case):
     generator = random.Random(case.seed)
     slots = case.frames * model.HOP
@@ -80,6 +106,9 @@
             present &= time < carrier.stop_frame * model.HOP
         signal = signal + np.where(present, tone, 0)
 
+    for comb in case.combs:
+        signal = signal + comb_signal(comb, slots)
+
     # Zero-rms segments are a stream stop, so the carriers go too
     for first_frame, last_frame, rms in case.noise_segments:
         if rms == 0:
@@ -170,6 +199,7 @@
     active = [frame for frame, entry in enumerate(stats) if entry.active]
     recorded = [frame for frame, entry in enumerate(stats) if entry.recorded]
     busy = [frame for frame, entry in enumerate(stats) if entry.flag_count >= ACTIVITY_LIMIT]
+    alarms = [frame for frame, entry in enumerate(stats) if entry.alarm]
     counts = [entry.flag_count for entry in stats]
     lines = [
         HEADER.lstrip("/ ") + ".",
@@ -190,11 +220,16 @@
         if carrier.stop_frame is not None:
             span += f" to slot {carrier.stop_frame * model.HOP - 1}"
         lines.append(f"Carrier at bin {carrier.position:g}, {carrier.level_db:g} dB above the noise per bin, {span}.")
+    for comb in case.combs:
+        first = model.HOP * (comb.frame - 1)
+        lines.append(f"Comb of {comb.count} tones of {comb.amplitude:g} LSB on bin centres in slots {first} to "
+                     f"{first + model.BINS - 1}, the whole of frame {comb.frame}.")
     lines += [
         f"Clipped input values: {clipped}.",
         f"Recorded frames: {frame_ranges(recorded)}.",
         f"Frames with flagging active: {frame_ranges(active)}.",
         f"Frames with {ACTIVITY_LIMIT} or more flagged bins: {frame_ranges(busy)}.",
+        f"Frames with more than {model.FLAG_ALARM_COUNT} flagged bins (STATUS.FLAG_ALARM): {frame_ranges(alarms)}.",
         f"Flag count per frame: min {min(counts)}, max {max(counts)}, total {sum(counts)}.",
     ]
     for bin_index, first, second in result.probes:
@@ -418,6 +453,18 @@
             write_at(24, CTRL, 1), write_at(29, PROBE, 300), write_at(32, CTRL, 0), write_at(36, PROBE, 100)],
         carriers=[Carrier(300, 40), Carrier(100.5, 35)]))
 
+    # RECORD_INTERVAL 4 records only frames 0, 4, 8 and so on, and each comb frame and its
+    # two neighbours lie between two recordings, so every background stays that of silence.
+    # THRESHOLD sits about 2 dB below a tone bin of a whole comb and 2 dB above the highest
+    # bin of the half combs that the frames on either side see.
+    cases.append(Case(
+        "alarm",
+        "Silence with three combs of tones on bin centres, so that exactly 64 bins are flagged in frame 22, "
+        "65 in frames 26 and 34, and none in every other frame, for the flag-count alarm.",
+        seed=8, frames=40, noise_rms=0.0,
+        writes=standard_setup(threshold=18750, interval=4),
+        combs=[Comb(22, 64), Comb(26, 65), Comb(34, 65)]))
+
     return cases
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -392,6 +392,21 @@
     assert 0.001 < rate < 0.01
 
 
+@test
+def flag_alarm_above_64():
+    assert [model.FrameStats(count, 5, True, False, True).alarm for count in (0, 64, 65, 512)] == \
+        [False, False, True, True]
+    case = {entry.name: entry for entry in make_cases.case_list()}["alarm"]
+    samples, clipped = make_cases.build_samples(case)
+    result = model.run(samples, case.writes)
+    counts = {frame: entry.flag_count for frame, entry in enumerate(result.stats) if entry.flag_count}
+    assert clipped == 0
+    assert counts == {22: 64, 26: 65, 34: 65}, counts
+    assert [frame for frame, entry in enumerate(result.stats) if entry.alarm] == [26, 34]
+    # every background is the one of silence, log2(3) in log-power units
+    assert (result.backgrounds[18:] == model.RECORD_OFFSET).all()
+
+
 # Committed cases
 
 @test
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -61,10 +61,11 @@
   localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;
   localparam logic [7:0] HISTORY_ADDRESS         = 8'h24;
 
-  localparam logic [31:0]               ID_VALUE        = 32'h4C52_4601;
+  localparam logic [31:0]               ID_VALUE        = 32'h4C52_4603;
   localparam logic [LOG_WIDTH-1:0]      THRESHOLD_RESET = 16'h0D4A;
   localparam logic [INTERVAL_WIDTH-1:0] INTERVAL_RESET  = 6'd8;
   localparam logic [2:0]                HSIZE_WORD      = 3'd2;
+  localparam logic [9:0]                ALARM_COUNT     = 10'd64;
 
   // address phase
   logic       phase_transfer;
@@ -184,14 +185,14 @@
   );
 
   // configuration
-  logic [2:0] irq_enable;
+  logic [3:0] irq_enable;
 
   always_ff @(posedge register_clock or negedge rst_n) begin
     if (!rst_n) begin
       flag_en    <= 1'b0;
       threshold  <= THRESHOLD_RESET;
       interval   <= INTERVAL_RESET;
-      irq_enable <= 3'b000;
+      irq_enable <= 4'b0000;
     end else begin
       if (write_ctrl) begin
         flag_en <= hwdata[0];
@@ -203,7 +204,7 @@
         interval <= hwdata[INTERVAL_WIDTH-1:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= hwdata[2:0];
+        irq_enable <= hwdata[3:0];
       end
     end
   end
@@ -272,16 +273,20 @@
   end
 
   // sticky status
-  logic [2:0] status;
-  logic [2:0] status_set;
-  logic [2:0] status_clear;
-
-  assign status_set   = {probe_accept, msg_valid & msg_schedule_restart, msg_valid & msg_cadence_error};
-  assign status_clear = write_status ? hwdata[2:0] : 3'b000;
+  logic       flag_alarm;
+  logic [3:0] status;
+  logic [3:0] status_set;
+  logic [3:0] status_clear;
+
+  // Only a message that carries a frame may set the alarm, because a status-only message still
+  // holds the flag count of the frame before.
+  assign flag_alarm   = msg_valid & msg_frame_valid & (msg_flag_count > ALARM_COUNT);
+  assign status_set   = {flag_alarm, probe_accept, msg_valid & msg_schedule_restart, msg_valid & msg_cadence_error};
+  assign status_clear = write_status ? hwdata[3:0] : 4'b0000;
 
   always_ff @(posedge register_clock or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 3'b000;
+      status <= 4'b0000;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -328,8 +333,8 @@
       CTRL_ADDRESS:            read_value[0] = flag_en;
       THRESHOLD_ADDRESS:       read_value[LOG_WIDTH-1:0] = threshold;
       RECORD_INTERVAL_ADDRESS: read_value[INTERVAL_WIDTH-1:0] = interval;
-      STATUS_ADDRESS:          read_value[2:0] = status;
-      IRQ_ENABLE_ADDRESS:      read_value[2:0] = irq_enable;
+      STATUS_ADDRESS:          read_value[3:0] = status;
+      IRQ_ENABLE_ADDRESS:      read_value[3:0] = irq_enable;
       FRAME_STATS_ADDRESS:     read_value = {frame_number, 6'd0, flag_count};
       PROBE_ADDRESS:           read_value = {15'd0, probe_valid, 7'd0, probe_bin};
       PROBE_RESULT_ADDRESS:    read_value = {result_valid, 6'd0, result_bin, result_word};
diff -ruN a/tb/liger_rfi_tb.sv b/tb/liger_rfi_tb.sv
--- a/tb/liger_rfi_tb.sv
+++ b/tb/liger_rfi_tb.sv
@@ -14,6 +14,7 @@
   localparam int RESET_MIN_HCLK = 10;
   localparam int RESET_FIRST_EDGE = 3;
   localparam int THRESHOLD_NONE = 16'hFFFF;
+  localparam int FLAG_ALARM_COUNT = 64;
 
   // Bench margins
   localparam real DRIVE_DELAY = 1.0;
@@ -37,7 +38,8 @@
   localparam logic [7:0] ADDR_PROBE        = 8'h1C;
   localparam logic [7:0] ADDR_PROBE_RESULT = 8'h20;
   localparam logic [7:0] ADDR_HISTORY      = 8'h24;
-  localparam logic [31:0] ID_VALUE = 32'h4C52_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_4603;
+  localparam logic [31:0] FLAG_ALARM = 32'h8;
 
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
   localparam logic [1:0] TRANS_BUSY   = 2'b01;
@@ -839,6 +841,7 @@
   int periodic_frames_checked;
   logic [31:0] last_status;
   int last_irq_enable;
+  bit alarm_frame_seen;
 
   function automatic void reset_shadows();
     shadow_flag_enable = 0;
@@ -854,6 +857,7 @@
     config_messages = 0;
     clear_tracking = 0;
     last_status = 32'd0;
+    alarm_frame_seen = 0;
     for (int index = 0; index < 3; index++)
       sticky_clear_cycle[index] = clk_cycle;
     event_first[0] = -1;
@@ -904,8 +908,10 @@
               event_first[index] = -1;
           end
         end
+        if (data[3])
+          alarm_frame_seen = 0;
       end
-      ADDR_IRQ_ENABLE: shadow_irq_enable = int'(data[2:0]);
+      ADDR_IRQ_ENABLE: shadow_irq_enable = int'(data[3:0]);
       ADDR_PROBE: begin
         probe_replaced_bin = probe_outstanding ? probe_bin : -1;
         if (probe_outstanding)
@@ -1224,6 +1230,8 @@
                        joined, active, configured));
       return;
     end
+    if (count > FLAG_ALARM_COUNT)
+      alarm_frame_seen = 1;
     if (frame_zero_hidden && expect_frame == 0 && frame == 1) begin
       frame_zero_hidden = 0;
       expect_frame = 1;
@@ -1395,6 +1403,23 @@
     end
   endtask
 
+  // In a case every frame is seen in turn. Once FRAME_STATS has shown a frame above the
+  // limit the alarm must be set, and before that only a frame that can have arrived since
+  // the last read of FRAME_STATS may have set it. Frames after the stimulus, which the
+  // model does not give, may set it too.
+  function automatic void check_alarm_case(input bit alarm);
+    bit possible;
+    possible = alarm_frame_seen;
+    for (int frame = expect_frame; frame < expect_frame + 2; frame++)
+      if (frame >= expected_frames_count || int'(expected_frames[frame][9:0]) > FLAG_ALARM_COUNT)
+        possible = 1;
+    if (alarm_frame_seen && !alarm)
+      fail($sformatf("STATUS.FLAG_ALARM clear after a frame with more than %0d flagged bins", FLAG_ALARM_COUNT));
+    else if (alarm && !possible)
+      fail($sformatf("STATUS.FLAG_ALARM set with no frame above %0d flagged bins since it was cleared",
+                     FLAG_ALARM_COUNT));
+  endfunction
+
   task automatic take_probe_result();
     logic [31:0] result;
     logic [31:0] probe;
@@ -1456,11 +1481,13 @@
     bus_unlock();
     if (bus_aborted)
       return;
-    if (status[31:3] != 29'd0)
+    if (status[31:4] != 28'd0)
       fail($sformatf("STATUS reads 0x%08h with reserved bits set", status));
     check_sticky(status);
+    if (case_active)
+      check_alarm_case(status[3]);
     if (status == last_status && shadow_irq_enable == last_irq_enable &&
-        interrupt != |(status[2:0] & 3'(shadow_irq_enable)))
+        interrupt != |(status[3:0] & 4'(shadow_irq_enable)))
       fail($sformatf("irq is %0d with STATUS 0x%0h and IRQ_ENABLE 0x%0h", interrupt, status, shadow_irq_enable));
     last_status = status;
     last_irq_enable = shadow_irq_enable;
@@ -2171,9 +2198,9 @@
         0: bus_write(ADDR_THRESHOLD, 32'(random_range(16'h8000, 16'hFFFF)));
         1: bus_write(ADDR_INTERVAL, 32'(random_range(0, 63)));
         2: if (shadow_threshold >= 16'h8000) bus_write(ADDR_CTRL, 32'(random_range(0, 3)));
-        3: bus_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 7)));
+        3: bus_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 15)));
         4: bus_write(ADDR_PROBE, 32'(random_range(0, 511)));
-        5: bus_write(ADDR_STATUS, 32'(random_range(0, 7)));
+        5: bus_write(ADDR_STATUS, 32'(random_range(0, 15)));
         6: begin
           cycle = clk_cycle + random_range(4, 40);
           stream_override[cycle] = ((cycle % 2) != stream_parity);
@@ -2378,7 +2405,7 @@
       bus_write(ADDR_INTERVAL, pattern);
       check_register(ADDR_INTERVAL, {26'd0, pattern[5:0]}, "RECORD_INTERVAL mask");
       bus_write(ADDR_IRQ_ENABLE, pattern);
-      check_register(ADDR_IRQ_ENABLE, {29'd0, pattern[2:0]}, "IRQ_ENABLE mask");
+      check_register(ADDR_IRQ_ENABLE, {28'd0, pattern[3:0]}, "IRQ_ENABLE mask");
       bus_write(ADDR_CTRL, pattern);
       check_register(ADDR_CTRL, {31'd0, pattern[0]}, "CTRL mask, HIST_CLEAR reads 0");
       bus_write(ADDR_STATUS, pattern);
@@ -2979,6 +3006,316 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Flag-count alarm
+  // ---------------------------------------------------------------------------
+
+  localparam int ALARM_WINDOW_EDGES = 200;
+
+  // Plays the loaded case from its first sample, after the writes that come before
+  // the stream.
+  task automatic play_case();
+    case_active = 1;
+    case_stream_done = 0;
+    output_frame_start = -1;
+    for (int index = 0; index < config_count; index++) begin
+      if (!config_done[index] && config_lines[index][63:48] == 16'hFFFF) begin
+        bus_write(config_lines[index][39:32], config_lines[index][31:0]);
+        config_done[index] = 1;
+      end
+    end
+    wait_clk(64);
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    case_start_cycle = clk_cycle + 1;
+    stream_mode = STREAM_CASE;
+    while (!schedule_open || new_schedule_pending)
+      @(posedge clk);
+  endtask
+
+  task automatic wait_case_frame(input int frame, input string what);
+    longint limit;
+    limit = clk_cycle + longint'(frame + 8) * FRAME + 2 * LATENCY_LIMIT;
+    while (messages_in_schedule == 0 || last_frame < frame) begin
+      service();
+      if (clk_cycle > limit) begin
+        fail($sformatf("%s: frame %0d never seen in FRAME_STATS", what, frame));
+        return;
+      end
+    end
+  endtask
+
+  task automatic check_alarm_irq(input string what);
+    int enables [5] = '{8, 7, 15, 0, 8};
+    foreach (enables[index]) begin
+      bus_write(ADDR_IRQ_ENABLE, enables[index]);
+      wait_hclk(2);
+      if (irq !== enables[index][3])
+        fail($sformatf("%s: irq is %0d with STATUS.FLAG_ALARM alone set and IRQ_ENABLE 0x%0h", what, irq,
+                       enables[index]));
+    end
+  endtask
+
+  // Back-to-back reads of one register from the first hclk edge after a clk cycle, with a
+  // write of 1 to STATUS.FLAG_ALARM taken at a given edge, counted from that first edge.
+  // Returns the first edge whose read differs from the first read in the masked bits, and
+  // those bits as read at the end.
+  task automatic alarm_window(input longint start_cycle, input logic [7:0] address, input logic [31:0] mask,
+                              input int write_edge, output int first_seen, output logic [31:0] final_value);
+    longint base_edge;
+    int edge_index;
+    int data_edge;
+    bit in_data;
+    bit data_write;
+    bit have_first;
+    logic [31:0] first_value;
+    first_seen = -1;
+    final_value = 32'd0;
+    have_first = 0;
+    first_value = 32'd0;
+    while (clk_cycle < start_cycle - 60)
+      service();
+    bus_lock();
+    while (clk_cycle < start_cycle)
+      @(posedge clk);
+    #(0.5);
+    base_edge = hclk_cycle;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    in_data = 0;
+    data_write = 0;
+    data_edge = 0;
+    for (int cycle = 0; cycle < ALARM_WINDOW_EDGES; cycle++) begin
+      edge_index = int'(hclk_cycle + 1 - base_edge);
+      hsel = 1'b1;
+      htrans = TRANS_NONSEQ;
+      hsize = 3'd2;
+      hwrite = (edge_index == write_edge);
+      haddr = hwrite ? ADDR_STATUS : address;
+      if (in_data)
+        hwdata = FLAG_ALARM;
+      @(negedge hclk);
+      if (!hreadyout)
+        fail("wait state in an alarm window");
+      if (in_data && !data_write) begin
+        if (!have_first) begin
+          first_value = hrdata;
+          have_first = 1;
+        end else if (((hrdata ^ first_value) & mask) != 32'd0 && first_seen < 0) begin
+          first_seen = data_edge;
+        end
+        final_value = hrdata & mask;
+      end
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      if (in_data && data_write)
+        note_write(ADDR_STATUS, FLAG_ALARM);
+      in_data = 1;
+      data_write = hwrite;
+      data_edge = edge_index;
+      if (first_seen >= 0 && edge_index > first_seen + 8 && edge_index > write_edge + 8)
+        break;
+    end
+    hwdata = FLAG_ALARM;
+    drive_idle();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    if (data_write)
+      note_write(ADDR_STATUS, FLAG_ALARM);
+    bus_unlock();
+    frames_resync = 1;
+  endtask
+
+  // A missing valid in a silent part of the case sends its event at once, before the next
+  // frame, in a message without a frame. That message still carries the flag count of the
+  // frame before, here above the limit, and must not set the alarm again.
+  task automatic check_status_only(input int frame);
+    longint cycle;
+    logic [31:0] frame_stats;
+    cycle = clk_cycle + 12;
+    if ((cycle - case_start_cycle) % 2 != 0)
+      cycle++;
+    if (cycle - case_start_cycle >= stimulus_count || !stimulus[cycle - case_start_cycle][32] ||
+        stimulus[cycle - case_start_cycle][31:0] != 32'd0) begin
+      fail("bench: no silent slot to drop after the alarm frame");
+      return;
+    end
+    stream_override[cycle] = 0;
+    wait_status(32'h1, "cadence error after the alarm frame");
+    bus_read(ADDR_FRAME_STATS, frame_stats);
+    if (int'(frame_stats[31:16]) != frame)
+      fail("bench: the cadence error came with the statistics of the next frame");
+    check_register(ADDR_STATUS, 32'h1, "message without a frame after a frame above the limit");
+    bus_write(ADDR_STATUS, 32'h1);
+  endtask
+
+  // The statistics message of frame k + 5 arrives at the same hclk edge after the same clk
+  // cycle as that of frame k, because five frames are exactly 1,024 hclk periods. One measured
+  // arrival therefore places a write of 1 in the cycle in which a later frame sets the alarm.
+  task automatic check_alarm_collision(input int frame);
+    longint start;
+    int seen;
+    int seen_again;
+    logic [31:0] final_value;
+    if (clk_period != 8.0) begin
+      note("the collision of a write of 1 and the alarm is set up for the 8 ns clock only, not checked");
+      return;
+    end
+    wait_case_frame(frame - 6, "before the arrival measurement");
+    start = last_message_cycle + FRAME - 80;
+    alarm_window(start, ADDR_FRAME_STATS, 32'hFFFF_FFFF, -100, seen, final_value);
+    if (seen < 0) begin
+      fail($sformatf("bench: statistics message of frame %0d not found", frame - 5));
+      return;
+    end
+    note($sformatf("statistics of frame %0d show at hclk edge %0d", frame - 5, seen));
+    alarm_window(start + 5 * FRAME, ADDR_STATUS, FLAG_ALARM, seen - 1, seen_again, final_value);
+    if (final_value != FLAG_ALARM)
+      fail("write of 1 to STATUS.FLAG_ALARM in the cycle of its frame's statistics cleared it");
+    else if (seen_again != seen)
+      fail($sformatf("bench: STATUS.FLAG_ALARM showed at hclk edge %0d, not %0d, so the collision was missed",
+                     seen_again, seen));
+  endtask
+
+  // rst_n alone, in mid-stream and with register traffic, then STATUS and IRQ_ENABLE read at
+  // the first two hclk edges after the release.
+  task automatic alarm_clk_reset();
+    longint release_edge;
+    traffic_stop = 0;
+    fork
+      register_traffic();
+      begin
+        wait_clk(random_range(10, 200));
+        #(real'(random_range(100, 7000)) / 1000.0);
+        if (case_stream_done)
+          fail("bench: the stream ended before rst_n");
+        rst_n = 1'b0;
+        note("rst_n asserted with STATUS.FLAG_ALARM set");
+        wait_clk(30);
+        traffic_stop = 1;
+      end
+    join
+    stream_mode = STREAM_IDLE;
+    bus_lock();
+    bus_add(0, ADDR_STATUS, 32'd0);
+    bus_add(0, ADDR_IRQ_ENABLE, 32'd0);
+    fork
+      bus_run();
+      begin
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        rst_n = 1'b1;
+        release_edge = hclk_cycle;
+      end
+    join
+    if (bus_aborted || result_edge[0] != release_edge + 1)
+      fail("bench: STATUS was not read in the first hclk cycle after rst_n");
+    if (result_data[0] != FLAG_ALARM)
+      fail($sformatf("STATUS read in the first hclk cycle after rst_n returns 0x%08h", result_data[0]));
+    if (result_data[1] != FLAG_ALARM)
+      fail($sformatf("IRQ_ENABLE read in the second hclk cycle after rst_n returns 0x%08h", result_data[1]));
+    if (!result_irq[0] || !result_irq[1])
+      fail("irq low after rst_n with STATUS.FLAG_ALARM and its enable set");
+    bus_unlock();
+  endtask
+
+  task automatic test_alarm();
+    int quiet_frame;
+    int alarm_frame;
+    int collision_frame;
+    int count;
+    logic [31:0] value;
+    if (!load_case("alarm"))
+      return;
+    quiet_frame = -1;
+    alarm_frame = -1;
+    collision_frame = -1;
+    for (int frame = 0; frame < expected_frames_count; frame++) begin
+      count = int'(expected_frames[frame][9:0]);
+      if (count == FLAG_ALARM_COUNT && quiet_frame < 0)
+        quiet_frame = frame;
+      if (count > FLAG_ALARM_COUNT && alarm_frame < 0)
+        alarm_frame = frame;
+      else if (count > FLAG_ALARM_COUNT)
+        collision_frame = frame;
+    end
+    if (quiet_frame < 0 || quiet_frame > alarm_frame || collision_frame < alarm_frame + 7) begin
+      fail("bench: case alarm needs a frame of 64 flagged bins, then two frames of more, seven frames apart");
+      return;
+    end
+    reset_both(20);
+    identity_enable = 0;
+    probe_rule = PROBE_ANY;
+    case_frames_checked = 0;
+    case_outputs_checked = 0;
+    case_output_mismatches = 0;
+    bus_write(ADDR_IRQ_ENABLE, FLAG_ALARM);
+    play_case();
+
+    // Exactly 64 flagged bins leave the alarm clear, 65 set it
+    wait_case_frame(quiet_frame, "frame of 64 flagged bins");
+    check_register(ADDR_STATUS, 32'd0, "after a frame of 64 flagged bins");
+    wait_case_frame(alarm_frame, "frame of 65 flagged bins");
+    check_register(ADDR_STATUS, FLAG_ALARM, "after a frame of 65 flagged bins");
+    check_alarm_irq("after a frame of 65 flagged bins");
+    bus_write(ADDR_STATUS, FLAG_ALARM);
+    wait_hclk(2);
+    if (irq !== 1'b0)
+      fail("irq high after STATUS.FLAG_ALARM was cleared");
+    check_status_only(alarm_frame);
+
+    // A write of 1 in the cycle in which the statistics set the bit leaves it set
+    check_alarm_collision(collision_frame);
+    wait_case_frame(collision_frame, "frame of the collision");
+    check_register(ADDR_STATUS, FLAG_ALARM, "after the collision");
+
+    // rst_n keeps the bit through the messages that the clk side sends on its recovery, and
+    // the case played again sets it as before
+    alarm_clk_reset();
+    play_case();
+    wait_case_frame(1, "first frames after rst_n");
+    check_register(ADDR_STATUS, FLAG_ALARM, "first frames after rst_n");
+    if (irq !== 1'b1)
+      fail("irq low in the first frames after rst_n with STATUS.FLAG_ALARM and its enable set");
+    bus_write(ADDR_STATUS, FLAG_ALARM);
+    check_register(ADDR_STATUS, 32'd0, "FLAG_ALARM cleared after rst_n");
+    wait_case_frame(quiet_frame, "frame of 64 flagged bins after rst_n");
+    check_register(ADDR_STATUS, 32'd0, "after a frame of 64 flagged bins after rst_n");
+    wait_case_frame(alarm_frame, "frame of 65 flagged bins after rst_n");
+    check_register(ADDR_STATUS, FLAG_ALARM, "after a frame of 65 flagged bins after rst_n");
+    if (irq !== 1'b1)
+      fail("irq low with STATUS.FLAG_ALARM and its enable set after rst_n");
+
+    // hresetn alone in mid-traffic clears the bit and its enable. The configuration returns
+    // to its reset values, so the model's frames no longer apply.
+    traffic_stop = 0;
+    fork
+      register_traffic();
+      begin
+        wait_hclk(random_range(5, 30));
+        #(real'(random_range(100, 19000)) / 1000.0);
+        traffic_stop = 1;
+        hreset_pulse(15, 0, ADDR_STATUS, 32'd0, value);
+      end
+    join
+    case_active = 0;
+    schedule_is_case[schedule_count % 2] = 0;
+    note($sformatf("case alarm, twice: %0d output slots and %0d frames compared, %0d slots differ",
+                   case_outputs_checked, case_frames_checked, case_output_mismatches));
+    if (value != 32'd0)
+      fail($sformatf("STATUS read in the first hclk cycle after hresetn returns 0x%08h", value));
+    if (irq !== 1'b0)
+      fail("irq high after hresetn");
+    bus_write(ADDR_IRQ_ENABLE, FLAG_ALARM);
+    wait_hclk(random_range(3, 12));
+    hreset_pulse(RESET_MIN_HCLK, 0, ADDR_IRQ_ENABLE, 32'd0, value);
+    if (value != 32'd0)
+      fail($sformatf("IRQ_ENABLE read in the first hclk cycle after hresetn returns 0x%08h", value));
+    wait_messages(2, "after hresetn");
+    check_register(ADDR_STATUS, 32'd0, "after hresetn");
+    stream_mode = STREAM_IDLE;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run
   // ---------------------------------------------------------------------------
 
@@ -3056,6 +3393,7 @@
       "reset_min": test_reset_min();
       "ahb": test_ahb();
       "cadence": test_cadence();
+      "alarm": test_alarm();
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
+runs=(workload tones bursts edges toggle interval reset_clk reset_hclk reset_min ahb cadence alarm)
 if [ $# -gt 0 ]; then
   runs=("$@")
 fi
