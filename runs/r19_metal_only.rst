r19: the pool on the compare, held routing, both revisions metal-only
=====================================================================

Run r18 left three causes for revision 1's setup miss and its frozen failure: the
``flag_compare`` pool 200 um from the compare that the change feeds, spare buffers
taken however far, and a router that moves neighbouring nets. This run fixed each
in turn and built both revisions on the new base, on 8 threads.

The base
--------

- The ``flag_compare`` pool is anchored on the cells that the threshold registers
  drive, the flag compare itself, at (1,732, 788) um, and holds 8 ``buf_2`` and
  4 ``buf_8`` for repair (4 and 2 before). The register file's pool has 4 of each
  buffer.
- The spares' tie nets and the base nets that the two revisions rewire are routed on
  Metal2 and Metal3 (692 nets), since a revision draws each of them again whole.
- The flag-state memory's unused bit 15 output drives a spare ``buf_8`` beside it,
  the tap. Without it, revision 1's held route could not reach the pin: the base's
  wires of ``u_flagger.state_word[14]`` pass over its way out, and the router left
  4 to 6 violations there.

A first try also kept the spare flops' output nets on the lower metals (813 nets).
The routed repair stage then stopped: extraction found a net touching metal of
another net after a balance round (RCX-0577), although the router reported no
violation. That addition was taken out; it is not needed, since a revision's
register keeps the spare's output net and only adds loads to it.

The base closed with setup +0.42 ns at the slow corner and hold +0.10 ns at the
fast one (the flow's extraction), and the project's checks passed::

    PASS spare counts: 355 in 3 pools as planned, 1409 in 100 islands, 594 tie cells
    PASS spare ties: every spare input tied, 594 ties within 8 pins, 1 memory outputs tapped
    PASS spare leaves: 121 spare flops on clock leaves within the leaf rules, by root: clk 106 hclk 11 u_regs.u_register_gate.u_cell 4
    PASS spare chains: 121 spare flops in the chains, linked both ways
    PASS spare reach: 87672 cells: a spare of each kind within 250 um, a spare flop of the register's clock within 237 um (limit 250 um; islands spread over 232 um)
    equivalence: PASS: build/flow/final/liger_rfi.v equals the RTL

Decap took 1,500 pF again (41,458 ``decap_8`` and 5,856 ``decap_4`` in the routed
DEF, 19.2% of the rows). The release build of run r20 gave the same routed DEF byte for byte, so its
picture shows this base too (runs/r20_release.rst).

Revision 1
----------

Each attempt is the metal-only script on the base of its run, with the flow's
extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup
     - result
   * - 1 (r18)
     - nearest spares, incremental router on Metal2 and Metal3
     - -0.86 ns
     - 439 nets rerouted, Metal4 and Metal5 of neighbours changed
   * - 2 (r18)
     - spare buffers at slow drivers, however far
     - -1.47 ns
     - buffers up to 598 um from their drivers
   * - 3 (r19)
     - the pool on the compare, buffers within 150 um, incremental router
     - -0.01 ns
     - the router still moves neighbours
   * - 4 (r19)
     - every other net held (flow/route_held.tcl), Metal2 and Metal3
     - -1.22 ns
     - detours of hundreds of um through full Metal2 and Metal3 at the compare
   * - 5 (r19)
     - Metal2 to Metal4, the register beside its loads, a repeater halfway on the
       tap's 0.57 pF wire
     - +0.07 ns
     - frozen passes with Via4 to TopMetal1 held

Attempt 4 stopped twice before it timed: the held wires covered the outputs of two
spares (DRT-0073), which the script now swaps for the next free spare of their
kind, and the memory's bit 15 pin, which the tap fixed. In attempt 5 the register
first took a spare flop 300 um from the compare, halfway to the memory, and missed
by 1.22 ns; mapped beside its loads, the worst path became the memory's read into
it (6.72 ns clock to output at the slow corner, then 1,300 um of wire), -0.11 ns,
which the repeater brought to +0.07 ns. The last lines of the script::

    revision: u_flagger.state_word[15] on spare_flag_compare_189_sdfrbpq_1
    patch: 87 spare cells taken, 39 loads moved, 174 nets to route
    buffer round 1: eco1_tap_sg13g2_buf_8_spare_flag_state_25_buf_8, slew 1.179 ns, 0.573 pF, halfway to the loads, a buf_8 97 um away
    spares used: buf_8 5, nor2_1 21, a21oi_1 7, nand3_1 8, inv_1 14, nand2_1 13, nor3_1 9, o21ai_1 8, xnor2_1 2, xor2_1 3, sdfrbpq_1 1, buf_2 10
    spare distance: mean 29.5 um, largest 156.4 um from the wanted place
    router violations 0, antenna violations 0
    PASS  frozen       10 of 10 items passed, 112 s

Revision 1 therefore needs the masks of Metal1 to Metal4 and Via1 to Via3, against
the goal of Metal1 to Metal3 and Via1 to Via2, because Metal2 and Metal3 at the flag
compare cannot take its nets around the held wires (specification, Revisions).

Revision 2
----------

Revision 2 routed on Metal2 and Metal3 with every other net held. The first frozen
check found four nets changed on Via3 and Metal4: the clock leaf of the spare flops
that took the new registers, their two scan input nets, and a base net to which the
buffer round had added a buffer::

    fail layer/Via3: 4 changes: clknet_leaf_8__000750_ (Via3_XY gone from 1735.18 1434.3), net45982 (Via3_XY gone from 1726.88 1361.22), u_regs.probe_bin[5] (Via3_XY gone from 1672.1 1367.52), u_regs.result_word[5] (Via3_XY gone from 1728.95 1392.3)

The script now leaves a spare flop's clock,
scan enable and scan input nets alone, since their connections do not change, and
buffers only nets that spares drive. Then::

    revision: u_regs.status[3] on spare_register_file_138_sdfrbpq_1
    revision: u_regs.irq_enable[3] on spare_register_file_135_sdfrbpq_1
    patch: 54 spare cells taken, 0 loads moved, 123 nets to route
    spares used: nor2_1 10, nand2_1 4, inv_1 11, nand3_1 9, nor3_1 6, a21oi_1 4, o21ai_1 4, sdfrbpq_1 2, buf_2 12, mux2_1 1, buf_8 10
    router violations 0, antenna violations 0
    PASS  frozen       12 of 12 items passed, 105 s

Setup stayed at the base's +0.42 ns and hold at +0.10 ns. Revision 2 meets the mask
goal: Metal1 to Metal3 and Via1 to Via2 only.

Not run in r19: the revisions' whole sign-off runs, the hand-off views and their
checks. Those ran in the release (run r20).
