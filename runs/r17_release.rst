r17: release 1.1, the designed clk trunk, both revisions rebuilt
================================================================

A clean clone of commit 79c558f ran ``make -j 3 signoff SIGNOFF_FLAGS=--record``:
the base's flow to GDS with the designed trunk of run r16 (attempt 5; the same DEFs),
both revisions on its routed database, the project's checks of all three (layout and
clock checks, scan shift, reset from X, equivalence, the hand-off views of all three
with their checks, revision 1's proof), and then the whole sign-off runs of the base,
revision 1 and revision 2, one at a time, each writing its figures to
runs/signoff.csv. The base's flow to the final DEF took 6 minutes on 8 threads, the
whole make 74 minutes. The release runs (``signoff run ... --release``) followed on
the same build. A first try with ``--release --record`` together stopped at once,
since sign-off refuses to write the record in a release run.

Last lines of the three whole runs, with ``--record``::

    SIGNOFF PASS liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Last lines of the three release runs on the same build::

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

They took 17, 17 and 19 minutes on 8 threads.

The base before and after
-------------------------

Sign-off's figures at the slow corner for setup and the fast corner for hold; the
clock figures without derates, wire and cell counts from the routed DEF
(scripts/clock_figures.py), power on the workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15)
     - release 1.1 (r17)
   * - setup slack
     - +0.251 ns
     - +0.581 ns
   * - hold slack
     - +0.054 ns
     - +0.094 ns
   * - ``clk`` skew, slow corner (``clock_skew_ns``)
     - 0.356 ns
     - 0.128 ns
   * - ``clk`` skew, fast corner
     - 0.199 ns
     - 0.095 ns
   * - ``clk`` mean insertion, slow / typical / fast
     - 1.783 / 1.150 / 0.793 ns
     - 1.837 / 1.207 / 0.851 ns
   * - ``hclk`` mean insertion, slow / typical / fast
     - 0.661 / 0.419 / 0.283 ns
     - 0.959 / 0.611 / 0.410 ns
   * - SRAM clock lead, slow corner (layout check)
     - 0.373 ns
     - 0.389 ns
   * - largest clock slew at a register (typical corner)
     - 68 ps
     - 53 ps
   * - clock wire, routed
     - 246,905 um
     - 247,274 um
   * - cells driving clock nets (buffers and inverters, with the 7 gates)
     - 1,989
     - 2,257 (120 of them pads)
   * - clock power
     - 22.7 mW
     - 27.3 mW
   * - power
     - 227.2 mW
     - 231.9 mW
   * - placed cells
     - 87,204
     - 87,617
   * - static IR drop, VSS
     - 0.30% (3.54 mV)
     - 0.31% (3.67 mV)

The trunk's buffers and pads and a tree below the taps that waits for the median
network's gate cost 4.6 mW of clock power and 0.05 ns of insertion delay. The
``hclk`` tree is later by 0.3 ns because its register file's gate now leads by its
branch, built as skew, where the stock tree had balanced the gate coarsely.

Worst hold paths at the fast corner (sign-off, ``shift`` mode), before::

    +0.0539  u_history.u_bank1.u_macro/A_ADDR[4]  from u_history.write_addr[4]$_DFF_P_/Q
    +0.0554  u_history.u_bank1.u_macro/A_ADDR[2]  from u_history.write_addr[2]$_DFF_P_/Q
    +0.0565  u_history.u_bank1.u_macro/A_ADDR[3]  from u_history.write_addr[3]$_DFF_P_/Q
    +0.0581  u_history.u_bank1.u_macro/A_ADDR[0]  from u_history.write_addr[0]$_DFF_P_/Q
    +0.0615  u_fft_inv.u_delay32.line[8][21]$_DFF_P_/SCD  from u_fft_inv.u_delay32.line[6][21]$_DFF_P_/Q

and after::

    +0.0936  u_fft_fwd.u_delay128.u_macro/A_DIN[25]  from u_fft_fwd.delay128_write_word[25]$_DFF_P_/Q
    +0.1008  u_fft_inv.u_delay256.u_macro/A_DIN[5]  from u_fft_inv.delay256_write_word[5]$_DFF_P_/Q
    +0.1017  u_regs.phase_write$_DFFE_PP_/D  from hwrite
    +0.1022  u_reorder.u_bank0.u_macro/A_DIN[12]  from u_reorder.write_data[12]$_DFF_P_/Q
    +0.1055  u_regs.phase_size[1]$_DFFE_PP_/D  from hsize[1]

Release 1.0's worst holds all captured on the late branch below
``clkbuf_4_5_0_clk``, where ``u_history.u_bank1`` had lost most of its clock lead.
Now the worst are SRAM data inputs, which the 0.4 ns lead costs hold, and AHB inputs,
each at the repair's margin.

The extraction on the designed trunk
------------------------------------

On this layout the flow's extraction reads the ``clk`` skew 0.003 ns lower than
sign-off at the slow corner (0.125 against 0.128 ns) and 0.004 ns lower at the fast
one (0.091 against 0.095 ns), the mean insertion 0.021 and 0.008 ns later, setup about
0.1 ns worse (+0.48 against +0.581 ns) and hold at the fast corner 0.004 ns better
(+0.098 against +0.094 ns). The specification (Scan and clock trees) gives the table.

Revisions on the new base
-------------------------

Both revisions were rebuilt on this base by their scripts. Neither script needed a
change for it: the trunk leaves the region leaves of ``u_flagger`` and ``u_regs``
where the revisions look for them. Revision 1's patch is the one of release 1.0 less
its ``state_ready`` term (below).

.. list-table::
   :header-rows: 1

   * - figure (sign-off ``frozen`` and ``goals``)
     - limit
     - revision 1, r13
     - revision 1, r17
     - revision 2, r14
     - revision 2, r17
   * - cells added
     - at most 150
     - 70
     - 78
     - 42
     - 45
   * - cells removed
     -
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     -
     - 5
     - 5
     - 3
     - 4
   * - cells moved
     - at most 1,744
     - 0
     - 3
     - 0
     - 2
   * - nets rerouted
     -
     - 215
     - 236
     - 169
     - 170
   * - setup slack
     -
     - +0.208 ns
     - +0.483 ns
     - +0.270 ns
     - +0.581 ns
   * - ``clk`` skew
     - 0.15 ns
     - 0.356 ns
     - 0.126 ns
     - 0.356 ns
     - 0.128 ns

The three cells counted as moved in revision 1 are resized ones (``load_slew41280``,
``max_cap49091``, ``max_cap49133``, each ``buf_1`` to ``buf_2``) that legalization
shifted by up to 11 um, and revision 2's two are among its four resized ones; in
neither did a cell keep its master and move (the routed DEFs compared cell by cell). Both revisions' repair
rounds resize the same four cells near the flag compare (``_076880_``,
``load_slew41280``, ``load_slew42220`` and ``max_cap49133``, each one size up), also
in revision 2, whose change lies elsewhere: the revision's electrical repair keeps a
30% slew and capacitance margin on the routed wires, and these cells of the base lie
inside it.

The new flops and their leaves:

- Revision 1: ``u_flagger.state_word[15]`` on ``clock_split_net_23`` (5 sinks before,
  one of the region leaves that the tree stage splits to 6 at most), chained in scan
  chain 4 after ``u_flagger.state_write_data[15]``. The leaf's other sinks arrive
  0.003 ns later at the slow corner and 0.0014 ns later at the fast one than on the
  base.
- Revision 2: ``u_regs.status[3]`` and ``u_regs.irq_enable[3]`` on
  ``clknet_leaf_6__000750_``, an ``hclk`` leaf behind the register file's gate (5 and
  6 sinks), chained in scan chain 7 after ``u_regs.probe_bin[6]``. On the flow's extraction at the slow corner the leaf's four other sinks arrive
  0.006 to 0.007 ns later than on the base (0.9888 to 0.9892 ns before, 0.9951 to
  0.9958 ns after), and ``hclk`` spreads over 0.070 ns as before.

Slack at the endpoints that each revision touches, on the flow's extraction, before
(the base) and after (the routed revision):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup before
     - setup after
     - hold before
     - hold after
   * - revision 1: ``u_flagger.cleaned_re*/D``
     - +2.02
     - +1.63
     - +0.25
     - +0.24
   * - ``u_flagger.cleaned_im*/D``
     - +1.54
     - +1.15
     - +0.23
     - +0.23
   * - ``u_flagger.state_write_data*/D``
     - +0.70
     - +0.44
     - +0.25
     - +0.25
   * - ``u_flagger.flag_q*/D``
     - +2.21
     - +1.85
     - +0.64
     - +0.65
   * - ``hrdata[0]``, ``hrdata[1]``
     - +7.35
     - +7.19
     - +0.37
     - +0.31
   * - revision 2: ``u_regs.status*/D``
     - +8.27
     - +7.94
     - +0.16
     - +0.16
   * - ``u_regs.irq_enable*/D``
     - +8.41
     - +8.37
     - +0.14
     - +0.14
   * - ``hrdata[1]``, ``hrdata[3]``, ``irq``
     - +7.36
     - +7.10
     - +0.34
     - +0.34

Equivalence: sign-off's ``equiv`` and ``rtl`` checks passed on each revision (for
revision 1, 68 of 68 outputs and 11,456 of 11,456 registers' next states against the
resynthesized netlist). The project's equivalence check in the same make proved each
routed revision's netlist equal to its own RTL, and its scan shift and reset
simulations passed.

Revision 1's state_ready term
-----------------------------

The ``state_ready`` term of the hold condition is redundant, so revision 1 now reads
bit 15 of the flag-state word without it. After ``rst_n`` or a schedule restart the
flagger sets ``state_ready`` at the end of its first judged frame, 1,032 cycles after
the first spectrum. Flagging waits for five joined spectra, and the first join comes
at the third boundary of the history schedule, 1,527 cycles after that spectrum. No
sequence of resets, register writes, restarts or stream starts and stops changes
this, because every ``clk`` stage after the forward FFT runs on one 512-cycle
schedule that a reset or restart starts again. ``make prove-eco1-held`` proves by
k-induction (depth 2) on the revision's RTL that the flagger is never active while
``state_ready`` is 0, with 22 lemmas that tie each stage to the cycles counted since
the first spectrum. The memories' read data, the clock gate cells and the logic
between the clocks are free inputs of the proof, so it covers every ``hresetn`` and
register write as well, in functional mode from a ``clk`` reset. The proof passes on
the RTL with the term and without it, and ``make test-prove-eco1-held`` sees it fail
on a copy whose ``judge_active`` comes out of reset set. Both ran in this make. The
change logic lost its ``state_ready`` input, and the layout script its join.

The kit's extra DRC rules
-------------------------

``make drc-extra`` ran sign-off's ``drc`` check alone with the extra rules on each
layout, each with its own output folder, on a build of the same commit whose DEFs
equal this run's (sha256 63d2c1eb..., 29fac4a5... and f8f5c0fb...):

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - time
   * - base
     - PASS, 862 rules (590 without the extra ones), no marker
     - 54 minutes
   * - revision 1
     - PASS, 862 rules, no marker
     - 54 minutes
   * - revision 2
     - PASS, 862 rules, no marker
     - 51 minutes

Each run notes that the SRAMs are black boxes, checked at their pins only, and that
density was not checked.
