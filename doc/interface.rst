Liger-RFI interface
===================

This document gives everything that can be seen at the ports and registers of
``liger_rfi``, in enough detail to verify the block from it. The function behind the
stream is in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - west
     - sample clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - ``clk`` domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - input sample valid, one slot every other cycle
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - ``clk``
     - west
     - input sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output sample valid, one slot every other cycle
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk``
     - east
     - cleaned sample, held between slots
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - ``hclk`` domain reset, active low
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, level, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - north
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - north
     - scan chain outputs; tied low in the RTL and connected by scan insertion

Stream ports
------------

The input and output streams are described in the specification (Stream and
frames). In short: slot 0 is the first ``in_valid`` after the datapath starts, slot
*t* is expected 2t cycles later, and ``out_valid`` for slot *t* rises exactly *L*
cycles after slot *t*'s input cycle. A valid outside its slot is dropped, a missing
one is taken as zero, both set STATUS.CADENCE_ERROR, and four misplaced valids in a
row restart the schedule on the next valid (STATUS.SCHEDULE_RESTART).

AHB-Lite slave
--------------

The slave has 32-bit registers on word addresses. A transfer is a word access
(``hsize`` = 2) to a mapped, word-aligned address. Valid transfers complete with no
wait state and an OKAY response. The address phase is taken when ``hsel``,
``htrans[1]`` and ``hready`` are high; ``htrans`` IDLE and BUSY get an OKAY response
with no action.

Errors: a byte or halfword access, an access with ``haddr[1:0]`` not zero, or an
access to an unmapped address gets the two-cycle ERROR response (``hreadyout`` low
with ``hresp`` high, then both high). Nothing is written, and a read returns zero.
A write to a read-only register is ignored with an OKAY response.

The interconnect must hold ``hready`` high while ``hresetn`` is asserted, and the
master must drive ``htrans`` IDLE then, as AHB-Lite requires, so that the
address-phase flops (which have no reset) start empty at the first ``hclk`` edge of
the reset.

Reset: from the moment ``hresetn`` is asserted, and while the internal ``hclk``
reset is asserted, ``hreadyout`` is high and ``hresp`` low, and no transfer is
performed. A transfer whose address phase is taken
in that time (for example in the first ``hclk`` cycle after ``hresetn`` rises, while
the reset synchronizer still holds the domain) is held with ``hreadyout`` low until
the internal reset ends, and then completes as usual.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C524601
     - identification and revision
   * - 0x04
     - CTRL
     - RW
     - 0
     - bit 0 FLAG_EN, bit 1 HIST_CLEAR (write 1 to request a clear; reads 0)
   * - 0x08
     - THRESHOLD
     - RW
     - 0x0D4A
     - bits 15:0, log-power units (3,402 = 10 dB)
   * - 0x0C
     - RECORD_INTERVAL
     - RW
     - 8
     - bits 5:0, frames between recorded spectra; 0 and 1 act as 2
   * - 0x10
     - STATUS
     - RW1C
     - 0
     - bit 0 CADENCE_ERROR, bit 1 SCHEDULE_RESTART, bit 2 PROBE_DONE
   * - 0x14
     - IRQ_ENABLE
     - RW
     - 0
     - bits 2:0, one for each STATUS bit
   * - 0x18
     - FRAME_STATS
     - RO
     - 0
     - bits 9:0 FLAG_COUNT, bits 31:16 FRAME_NUMBER
   * - 0x1C
     - PROBE
     - RW
     - 0
     - bits 8:0 BIN; bit 16 BUSY (read only)
   * - 0x20
     - PROBE_RESULT
     - RO
     - 0
     - bits 15:0 WORD, bits 24:16 BIN, bit 31 VALID
   * - 0x24
     - HISTORY
     - RO
     - 0
     - bits 2:0 JOINED, bit 4 ACTIVE, bit 8 CONFIGURED

Bits not listed read 0 and ignore writes. Addresses from 0x28 to 0xFC are unmapped.

CTRL
  FLAG_EN enables flagging. HIST_CLEAR empties the history: the join count returns to
  0, a pending join is cancelled and recording starts again with the next frame.
  Flagging is active only once five spectra have joined again.

THRESHOLD, RECORD_INTERVAL
  Applied in the ``clk`` domain at a frame boundary (specification, Configuration in
  the clk domain).

STATUS
  Sticky bits, set by the event and cleared by writing 1. CADENCE_ERROR is set by a
  misplaced or missing input valid, SCHEDULE_RESTART by a schedule restart, and
  PROBE_DONE when a probe result is accepted. An event reaches STATUS within 17
  ``hclk`` cycles of the ``clk`` edge at which it occurs.

IRQ_ENABLE
  ``irq`` is high while any STATUS bit is set whose enable bit is set.

FRAME_STATS
  Updated by each statistics message from the ``clk`` domain: FRAME_NUMBER is the low
  16 bits of the number of the last judged frame (0 for the first frame after the
  datapath starts) and FLAG_COUNT the number of its flagged bins (0 to 512). Frame
  *m*'s statistics reach FRAME_STATS and HISTORY between *c0* + 512 *m* + 1,578 and
  *c0* + 512 *m* + 1,611 ``clk`` cycles (specification, Stream and frames).

PROBE
  Every write starts a new probe of bin BIN, also for the bin already requested, and
  sets BUSY. A result is accepted when its bin is BIN and it was captured for the
  latest request sent to the ``clk`` side since ``hresetn`` (specification, Probe).
  PROBE_RESULT is then loaded, BUSY falls and STATUS.PROBE_DONE is set. Reading PROBE
  returns the requested bin and BUSY.

PROBE_RESULT
  WORD is the bin's flag-state word (bit 15 the flag of the frame in which it was
  captured, bits 14:0 the saturating count of flagged frames). VALID is set with
  the first accepted result.

HISTORY
  JOINED and ACTIVE come from the latest message that carries a frame, as FRAME_STATS
  does, and CONFIGURED from the latest message of any kind. JOINED is the join count
  (0 to 5), ACTIVE is 1 when flagging was active in that frame, and CONFIGURED is 1
  when the ``clk`` side holds a configuration snapshot. After ``hresetn`` alone the register reads 0 until the next
  statistics message.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to CTRL, THRESHOLD or RECORD_INTERVAL while a snapshot transfer is in flight
     - the register takes the new value at once; the transfer in flight carries the
       old value, and a second transfer with the new value follows when it ends
   * - several writes before a transfer starts
     - only the latest values are sent; the ``clk`` side sees no intermediate value
   * - HIST_CLEAR written twice before the snapshot is taken
     - one clear
   * - ``rst_n`` and a HIST_CLEAR that meet
     - the clear applies after the reset only if the ``clk`` side receives the snapshot
       that carries it after ``rst_n`` is released (a transfer still in flight, or one
       that starts later). It is then taken at the first judged frame, frame 0's
       spectrum never joins, and with an interval of 2 the first frame that can be
       flagged is frame 11. Otherwise ``rst_n`` has emptied the history itself and
       the first is frame 10
   * - write of 1 to a STATUS bit in the cycle in which its event sets it
     - the bit stays set
   * - PROBE written while a probe is outstanding
     - a new request replaces the old one, also for the same bin, and a result
       captured for the old one is dropped once the snapshot that carries the new
       request is loaded
   * - probe result arriving after a PROBE write but before the snapshot that carries
       it is loaded (at most 13 ``hclk`` cycles after the write)
     - a result of the replaced request answers the new one if its bin is BIN, and is
       dropped otherwise
   * - probe request arriving during a history bank rotation
     - no effect on either; the probe reads the flag state, not the history
   * - probe request arriving while its bin is being judged
     - order free: the word of that frame or of the next frame is returned
   * - statistics message while FRAME_STATS is read
     - the read returns the old or the new value, never a mix
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - held with ``hreadyout`` low until the internal reset ends, then performed
   * - ``hresetn`` while a probe is outstanding
     - the probe is forgotten, and its late result is dropped, since no result is
       accepted after ``hresetn`` until a new request has been sent
   * - ``rst_n`` while a probe is outstanding
     - the ``clk`` side forgets it; the snapshot sent after ``rst_n`` re-arms it
   * - probe result arriving in the cycle of a PROBE write
     - the result is dropped, even for the same bin; the new request is served
