r14: revision 2, flag-count alarm, on the routed base
=====================================================

Revision 2 adds STATUS bit 3 (FLAG_ALARM), set when a frame's statistics arrive in
the register file with a flag count above 64, with IRQ_ENABLE bit 3 as its enable,
and sets the ID's revision to 3. The change is a patch of the sources
(eco/eco2/change.patch) and a scripted change on the routed base of r12
(flow/revision_patch.tcl with eco/eco2/layout.tcl).

The change logic (eco/eco2/change.v) holds the two new registers, the decode of the
register file's address phase from its registers, the compare of the message's
flag count, and the new terms of read data bits 1 and 3 and of ``irq``, for whose
old drivers it stands in. Synthesized alone, it has 38 cells. Both registers join a
leaf of the register file's gated clock with free slots (``clock_split_net_81``, 5
and then 6 sinks) and scan chain 7 after ``u_regs.result_word[11]``, which grows to
222. Three buffers keep the kit's fanout limit on the nets that the change joins::

    revision: eco2_fanout_0 takes 4 loads of net41782
    revision: eco2_fanout_1 takes 3 loads of u_regs.phase_address\[2\]
    revision: eco2_fanout_2 takes 3 loads of u_regs.phase_address\[3\]
    patch: 41 cells added, 0 loads moved, 74 nets to route
    repair: 4 cells added or changed, 9 nets to route
    router violations 0, antenna violations 0
    electrical violations 0

The repair round's repair_design resized 4 cells and added one buffer on nets that
its 30% margins flagged after the change. Slack at the endpoints that the change
touches (layout tool's extraction, setup at the slow corner, hold at the fast
corner):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, base
     - setup, revision
     - hold, base
     - hold, revision
   * - ``u_regs.status``
     - 8.15
     - 7.86
     - 0.21
     - 0.21
   * - ``u_regs.irq_enable``
     - 8.27
     - 8.27
     - 0.19
     - 0.18
   * - ``hrdata[1]``, ``hrdata[3]``
     - 7.52, 7.39
     - 7.33, 7.26
     - 0.39, 0.38
     - 0.34, 0.36
   * - ``irq``
     - 8.92
     - 8.77
     - 0.37
     - 0.34

What failed on the way:

- The first whole sign-off run ended ``SIGNOFF FAIL liger_rfi_eco2: 29 passed;
  failed: electrical``. The change's loads took three nets over the fanout limit::

      fail fanout/func/slow_1p08V_125C: 3 pins over; worst load_slew41782/X 11 (at most 8), u_regs.phase_address[2]$_DFFE_PP_/Q 9 (at most 8)

  Its frozen figures were 38 cells added, none removed, resized or moved, 89 nets
  rerouted. The joins now buffer the change's loads where a net would pass 8.
- The second run stopped in ``frozen``, because a buffer and its net had the same
  name, which the netlist reader refuses::

      error run: yosys exited with 1: ... ERROR: Cannot add cell `\eco2_fanout_0' because a signal with the same name was already created

- The project's reset simulation expected the base's ID value; it now takes each
  revision's own (``ID_VALUE``).

The equivalence check proved the routed netlist of revision 2 equal to the
revision's own RTL. The scan shift and reset simulations of that netlist passed::

    SCAN SHIFT PASS: 8 chains, pattern of 1653 bits
    XPROP PASS: 4 control outputs known for 1000 hclk cycles after reset

The release run of release 1.0 (r15) on this layout, run again after the record of
its power figure::

    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       6 of 6 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 1379 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=227.2 period_ns=8 setup_slack_ns=0.26968 hold_slack_ns=0.054288
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its frozen figures: 42 cells added, 0 removed, 3 resized, 0 moved and
169 nets rerouted. Setup slack is +0.270 ns against the base's +0.251 ns:
the change's repair resized cells on a base path.

.. image:: img/r14_eco2_change.png

The picture shows x 1,500 to 1,900 um and y 1,200 to 1,700 um with the change's
cells highlighted, in and below the channel of the AHB pins.
