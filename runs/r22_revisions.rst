r22: both revisions on release 1.3's base
==========================================

Run r21's base draws 201.5 mW, but revision 1's metal-only script could not be
built on it. These attempts changed the base and the revision scripts until both
revisions were built, then ran the whole sign-off of the base and of each revision
with ``--record`` on the same build.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped or failed
     - cause
     - fix
   * - a
     - revision 1: ``rebuffer45951 on u_history.judge_threshold[0] reaches both
       the change's endpoints and other registers``
     - the base's setup repair had put an inverter pair on a threshold net, ahead
       of the flag compare's loads
     - the load mover looks through repair buffers and inverter pairs
   * - b
     - revision 1: ``ODB-0370`` on a base cell
     - the base's own pins that the held wires shut in were taken for spares and
       swapped
     - only spares are swapped; a shut-in base pin is left to the router
   * - c
     - revision 1: ``held_def: FAIL: 2 changed nets differ from the router's``
     - the layout tool writes a space before the semicolon after a net's last
       patch
     - the held route's compare ignores spacing
   * - d
     - revision 1 built, setup -1.99 ns at ``u_flagger.state_write_data``
     - the flag compare pool's four ``buf_8`` ran out, and the slew buffers came
       from islands 300 to 450 um away; the compare's loads behind the inverter
       pair spread over 400 um
     - repairs leave the rewired nets alone; the pool holds 44 ``buf_8`` and 24
       ``buf_2`` (twice the 22 and 12 taken): -0.48 ns
   * - e
     - setup -0.21 ns
     - revision 1's change lengthens the paths into the flag registers by about
       1.9 ns, and their base slack was 1.1 to 1.4 ns
     - the base's setup repair holds the flag registers to 1.0 ns more
       uncertainty
   * - f
     - met: +0.07 ns
     -
     - 1.6 ns more uncertainty on the flag registers: their base slack is 1.97 ns

The base moved from 1,300 to 1,200 pF of decap with these runs, since the
decap now follows run r21's clock figure (design review, P6).

Revisions on the base of attempt f
----------------------------------

Slack on the flow's extraction at the slow corner, at the endpoints that each change
touches, before and after the change:

.. list-table::
   :header-rows: 1

   * - endpoint
     - base
     - after
   * - revision 1: ``u_flagger.state_write_data``
     - +1.97 ns
     - +0.07 ns
   * - revision 1: ``u_flagger.cleaned_re``, ``cleaned_im``
     - +2.63, +2.59 ns
     - +0.83, +0.78 ns
   * - revision 1: ``u_flagger.flag_q``
     - +2.80 ns
     - +1.11 ns
   * - revision 1: ``hrdata[0]``
     - +7.06 ns
     - +6.58 ns
   * - revision 2: ``hrdata[1]``, ``hrdata[3]``
     - +7.10, +7.10 ns
     - +5.05, +5.81 ns
   * - revision 2: ``irq``
     - +8.83 ns
     - +8.57 ns

Revision 1 took 118 spares (85 gates, its flop, 25 ``buf_8`` and 7 ``buf_2``) and
routed 80 nets on Metal2 to Metal4 in its two held routes. Revision 2 took 72
spares (49 gates, 2 flops, 11 ``buf_2`` and 10 ``buf_8``) and routed on Metal2 and
Metal3 alone. Both pass the project's equivalence check against their own RTL,
scan shift through all 8 chains and the four-state reset check (``make
eco1-checked``, ``make eco2-checked``).

Revision 1 on Metal2 and Metal3
-------------------------------

One attempt from the base's side at revision 1's goal of the Metal1 to Metal3 masks
ran on a copy of attempt f: the base's global route kept more of Metal2 and Metal3
free around the flag compare pool (adjustments of 0.8 and 0.75 in the pool's box
widened by 100 um, 1,383 to 1,720 by 754 to 1,090 um, against 0.65 and 0.5
elsewhere), and revision 1 was held to Metal2 and Metal3. Its held route stopped in
global routing with congestion (``GRT-0116``), so revision 1 keeps Metal4 and Via3
and the base keeps the adjustments of release 1.2. The copy's layout was not kept.

Sign-off
--------

Whole runs with ``--record`` on the build of attempt f, one at a time (22, 27 and
27 minutes on 8 threads), which renewed runs/signoff.csv::

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL liger_rfi_eco2 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Revision 2's frozen check::

    fail layer/Via3: 1 changes: scan_93501_q (Via3_XY gone from 1682.88 1378.44)
    fail layer/Metal4: 1 changes: scan_93501_q (Via3_XY gone from 1682.88 1378.44)

The net is the scan output of ``spare_register_file_138_sdfrbpq_1``, the spare flop
that takes ``u_regs.irq_enable[3]``, into ``u_regs.threshold[7]``'s scan input. The
base routed it with a Metal4 jog, and the revision draws the net again whole on
Metal2 and Metal3 once the flop's output gains its new loads (design review, E5).
The base keeps the spares' tie nets on Metal2 and Metal3 but not the spare flops'
scan outputs; keeping those too is the fix, which needs the base laid out again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - revision 1
     - revision 2
   * - power on the workload
     - 201.8 mW
     - 201.8 mW
     - 201.8 mW
   * - setup slack, slow corner
     - +0.390 ns
     - +0.068 ns
     - +0.390 ns
   * - hold slack, fast corner
     - +0.057 ns
     - +0.057 ns
     - +0.057 ns
   * - ``clk`` skew
     - 0.132 ns
     - 0.133 ns
     - 0.136 ns
   * - nets rerouted
     -
     - 226
     - 148
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The kit's extra DRC rules were started on all three layouts side by side; with six
KLayout processes of about 4 GB each they ran the machine out of memory, which also
ended a whole run of the base, and they were stopped. The base's whole run was made
again alone.

.. image:: img/r22_routed.png
   :width: 100%

After the sign-off runs, a probe on a copy of the build kept the spare flops' scan
outputs on Metal2 and Metal3 in the base too (886 nets kept low instead of 754) and
built revision 2 again on it: sign-off's frozen check then found no change on Via3 or
Metal4, its only failures being the two pending rows that nothing fails under any
more. That base reached setup +0.30 ns and hold +0.02 ns on the flow's extraction,
and its whole sign-off was not run. The flow of this commit keeps those nets low;
the figures above are those of the flow of commit 76fecaf.

The base's layout then ran the kit's extra DRC rules alone (``make drc-extra-base``,
52 minutes)::

    PASS  drc          3 of 3 items passed, 3137 s
    deck ran 862 KLayout rules; markers in build/signoff/drc-base/drc

The revisions' extra-rule runs were not made again.
