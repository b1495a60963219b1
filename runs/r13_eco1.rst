r13: revision 1, flag hysteresis, on the routed base
====================================================

Revision 1 lowers the threshold that the flag compare reads by 1,021 units, with
saturation at zero, for a bin that was flagged in the previous frame, and sets the
ID's revision to 2. The change is a patch of the sources (eco/eco1/change.patch) and
a scripted change on the routed base of r12 (flow/revision_patch.tcl with
eco/eco1/layout.tcl).

The base never registered bit 15 of the flag-state word, since nothing read it, so
synthesis dropped that flop; its memory pin drove an empty net. The change logic
(eco/eco1/change.v) therefore holds one register, ``u_flagger.state_word[15]``, the
saturating subtract, the 16 muxes in front of the compare's threshold inputs, and
the ID decode for read data bits 0 and 1. Synthesized alone, it has 68 cells. The
script joins it to the base by register and port names: the change takes over every
load of the threshold registers that leads only to the registers behind the flag
(39 loads), while each register's own hold mux and its scan chain stay on it, and it
stands in for the drivers of ``hrdata[0]`` and ``hrdata[1]``. The new register joins
the nearest free ``clk`` leaf of ``u_flagger`` (``clknet_leaf_167_clk``, 5 sinks)
and scan chain 4 after ``u_flagger.state_ready``, so that chain grows to 1,606.
Every base cell is held while the new cells are legalized, so none moves::

    revision: eco1_fanout_0 takes 2 loads of net41782
    revision: u_flagger.state_word\[15\]$_DFF_P_ on clknet_leaf_167_clk (5 sinks) and scan_en_branch_0_1643, chained after u_flagger.state_ready
    patch: 69 cells added, 39 loads moved, 105 nets to route
    repair: 7 cells added or changed, 20 nets to route
    router violations 0, antenna violations 0
    electrical violations 0

Slack at the endpoints that the change touches (layout tool's extraction, setup at
the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, base
     - setup, revision
     - hold, base
     - hold, revision
   * - ``u_flagger.cleaned_re``
     - 1.99
     - 1.76
     - 0.27
     - 0.27
   * - ``u_flagger.cleaned_im``
     - 1.53
     - 1.30
     - 0.23
     - 0.23
   * - ``u_flagger.state_write_data``
     - 0.46
     - 0.34
     - 0.26
     - 0.26
   * - ``u_flagger.flag_q``
     - 2.16
     - 1.82
     - 0.66
     - 0.67
   * - ``hrdata[0]``, ``hrdata[1]``
     - 7.48, 7.52
     - 7.33, 7.41
     - 0.39
     - 0.32

What failed on the way:

- The first build placed the change cells near the threshold registers and the
  new register beside the memory: its Q had a 0.75 ns slew over the die, and the
  slow corner missed by 0.87 ns (9 endpoints). Each new cell is now placed at the
  mean of the base cells that it shares nets with, with the registers placed after
  the logic, which put the register beside the compare.
- The routed repair's hold step padded 63 base endpoints that meet hold with 28
  buffers, far from the change. Hold repair now runs only when the change leaves
  a path under the margin, which neither revision does.
- Joining the change to the internal reset took that net to 11 loads, over the
  kit's fanout limit of 8; the join now buffers the change's loads.
- The first whole sign-off run ended ``SIGNOFF FAIL liger_rfi_eco1: 29 passed;
  failed: electrical``::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_flagger.u_state_ram.u_macro/B_DOUT[15] 191.5 fF (at most 64)

  The new register's wire from the memory pin to the compare loaded the pin. The
  repair round now runs repair_design on the changed nets' margins as well, which
  buffered it; the flow's own electrical report now counts violations. That run
  gave, for the record: setup +0.143 ns, hold +0.054 ns, 69 cells added, none
  moved, removed or resized but 2, 164 nets rerouted.

The equivalence check proved the routed netlist of revision 1 equal to the
revision's own RTL. The scan shift and reset simulations of that netlist passed::

    SCAN SHIFT PASS: 8 chains, pattern of 1654 bits
    XPROP PASS: 4 control outputs known for 1000 hclk cycles after reset

The release run of release 1.0 (r15) on this layout::

    PASS  equiv        6 of 6 items passed, 213 s
    PASS  frozen       6 of 6 items passed, 387 s
    PASS  rtl          7 of 7 items passed, 1128 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=227.3 period_ns=8 setup_slack_ns=0.20837 hold_slack_ns=0.054005
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its frozen figures: 70 cells added, 0 removed, 5 resized, 0 moved and
215 nets rerouted. Setup slack fell from +0.251 ns on the base to
+0.208 ns, on sign-off's extraction.

Not covered: the ``state_ready`` term of the hold condition. A version of the RTL
without it passes every run, because the first frame after a reset, the only one in
which the term could matter, is never active.

.. image:: img/r13_eco1_change.png

The picture shows x 1,550 to 2,050 um and y 700 to 1,650 um with the change's cells
highlighted: the threshold logic and the new register beside the flag compare at
the bottom, and the ID decode beside the register file at the top.
