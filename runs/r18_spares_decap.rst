r18: spare cells and decap in the base, revision 1 on spares (three attempts)
=============================================================================

The base gets spare cells after placement and its repair (flow/spares.tcl), and
decap cells after global routing, ahead of detailed routing (flow/decap.tcl, called
from flow/route.tcl). The fill stage keeps fill cells only, and the repair stages
now remove fill cells alone, since the kit's LEF makes decap cells spacers like
fill. The first base put the ``flag_compare`` pool at the mean place of the
threshold and cleaned-bin registers, (1,653, 880) um. The clock tree builder now
bounds every leaf at the fanout limit before the region trees are built, since two
tap nets had come out at 11 and 10 pins.

The base
--------

The flow reached the final DEF with setup +0.33 ns at the slow corner and hold
+0.05 ns at the fast one (the flow's extraction). Decap went in before detailed
routing, which then ended with no violation::

    decap: 71473 cells placed, 5966 given back to keep 20% of their tile free, 18102 beyond the target
    decap: 41365 sg13g2_decap_8, 6040 sg13g2_decap_4, 1500 pF in 569204 um2 (19.2% of the rows); rows now 68.9% full
    router violations 0, antenna violations 0

The project's layout check found the spare chains broken at first: 27 spare flops
seemed not to reach the next flop of their chain. Hold repair had put a buffer on
each of those shift paths, which the check did not follow. The check now follows
buffers and delay cells on the shift path in both directions::

    PASS spare counts: 344 in 3 pools as planned, 1409 in 100 islands, 593 tie cells
    PASS spare ties: every spare input tied, 593 ties within 8 pins
    PASS spare leaves: 121 spare flops on clock leaves within the leaf rules, by root: clk 106 hclk 11 u_regs.u_register_gate.u_cell 4
    PASS spare chains: 121 spare flops in the chains, linked both ways
    PASS spare reach: 87650 cells: a spare of each kind within 250 um, a spare flop of the register's clock within 237 um (limit 250 um; islands spread over 232 um)
    PASS clk skew: 0.083 ns against 0.150, insertion 1.776 / 1.815 / 1.860 ns (min / mean / max) at 11341 registers
    PASS leaf room: 114 leaves in u_flagger, u_regs, widest 6 sinks, at least 2 free of 8

The whole sign-off run (``signoff run signoff/liger_rfi.toml -j 6``) passed every
check but ``record``, which compares with release 1.1's figures::

    PASS  drc          3 of 3 items passed, 2301 s
    PASS  lvs          14 of 14 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1750 s
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 1.4771e+06, recorded as 1.4422e+06 (within 2.88e+04)
            fail setup_slack_ns: 0.3763, recorded as 0.58057 (within 0.16)
    SIGNOFF FAIL liger_rfi (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The kit's DRC deck found no fault with the decap in place, rule M1.b included, so
the comment in flow/route.tcl that decap breaks M1.b is replaced. The cell area
grew by the spare cells and the setup slack fell to +0.376 ns; both are the new
base's figures, which the release's ``--record`` run writes. Power rose to
235.5 mW from 231.9 mW, the clock tree's share to 30.2 mW from 27.3 mW, with the 121
spare flops on the leaves. The static drop stayed at 0.31% on VSS.

Revision 1 on the spares
------------------------

Revision 1's change logic, synthesized onto the spare kinds alone, takes 85 gates, a
flop and a tie. The metal-only script (flow/revision_metal.tcl) mapped it onto the
spares and routed it.

Attempt 1 mapped each cell onto the nearest free spare and routed the changed nets
on Metal2 and Metal3 with the router's incremental mode. The spares lay 48 um from
their wanted places on average and up to 164 um. Setup missed by 0.86 ns at
``u_flagger.state_write_data[13]``: a spare ``nor3_1`` in the pool drove 0.066 pF
to the compare 250 um away, with a slew of 1.3 ns. The SRAM's bit 15 output drove
0.22 pF against its limit of 0.06 pF.

Attempt 2 added spare buffers at the drivers of slow nets. The nearest free
``buf_8`` lay up to 598 um away, since an island has one, and setup fell to
-1.47 ns. Sign-off's frozen check on attempt 1 failed as well: the incremental
router had moved 439 nets, among them neighbours' Metal4 and Metal5 wires::

    FAIL  frozen       8 of 12 items passed, 158 s
            fail layer/Via3: 138 changes: _007736_ (Via3_XY new at 1723.97 754.74), ...
            fail layer/Metal4: 149 changes: ...

The three causes and their fixes went into run r19: the pool is anchored on the
compare, a spare buffer is taken only within 150 um of its driver, and the changed
nets are routed with every other net held (flow/route_held.tcl).

The routed base, with the spares among the rows and decap in most of their free
space:

.. image:: img/r18_routed.png
   :width: 100%

Not run on r18: the revisions' sign-off runs, revision 2 on the spares, the
project's gate-level tests and the equivalence checks.
