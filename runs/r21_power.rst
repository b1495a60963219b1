r21: release 1.3's base, circular delay lines and a cheaper clock tree
=======================================================================

Release 1.2 drew 233.5 mW on the workload (r20), against release 1.3's goal of at
most 210 mW. Sign-off's instance report gave 29.4 mW to the FFT delay lines of depth
32, 16 and 8, and 28.3 mW to the clock tree (specification, Power). The RTL change
(commit a188a0f) keeps those lines as circular buffers of words with a clock gate
each. The layout attempts below ran on the working tree, each from synthesis or from
the stage that changed, with the flow's own checks and sign-off's ``power`` check
(``--only power``); the last one had the whole sign-off run.

.. image:: img/r21_routed.png
   :width: 100%

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - power (sign-off)
     - clock tree
     - ``clk`` skew, layout check
     - what followed
   * - a
     - circular buffers, median gate split by stage
     - not run
     -
     -
     - the stage gates' branches were 0.61 to 1.25 ns; 121 gate taps on the centre's
       net slowed the SRAM feeds to 3.7 ns, and the pad stage stopped on a gate left
       in its region. The median gate stays one.
   * - b
     - word gates of one delay line share a tap
     - 209.96 mW
     - 24.4 mW
     - 0.121 ns
     - flops still 69.5 mW: a gated word's flops drew 2.6 uW each, through their open
       master latches
   * - c
     - write data held at zero but for the word written
     - 208.70 mW
     - 28.7 mW
     -
     - flops 62.4 mW; the tree builder took size 16 for nearly every cell
   * - d
     - tree cells up to size 8, each gate at the centre of its registers
     - 202.74 mW
     - 23.1 mW
     - 0.206 ns (estimate)
     - registers of one region spread over up to 0.16 ns
   * - f
     - a third of the skew for each tree, branches balanced by their middle
     - 208.10 mW
     - 28.5 mW
     - 0.129 ns
     - deeper trees of small cells cost 5 mW
   * - g
     - sizes up to 16 above the registers, size 4 at them
     - 203.05 mW
     - 23.5 mW
     - 0.135 ns
     - kept; a parallel run with sizes up to 8 and 0.08 ns a tree gave 202.86 mW and
       0.193 ns (estimate)
   * - k
     - the frozen outline (468 rows of 5,528 sites), spare grid spread over the core,
       1,300 pF of decap
     - 201.49 mW (whole run)
     - 22.1 mW
     - 0.111 ns
     - signed off but for the record of release 1.2's figures

Attempt h still sized the core for 58% of the new cells, a die of 2,726.88 x
1,818.18 um, over the limits' 4,817,000 um2; the floorplan now keeps the core of RTL
freeze, which the new cells fill to 59.7% at the start (open in signoff/pending).
Attempt i spread the spare grid after 720 cells at the east edge came out 252 to
265 um from some spare kinds, against the 250 um reach.

Sign-off
--------

The whole run on attempt k's layout (``signoff run signoff/liger_rfi.toml -j 8``)
took 24 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        5 of 6 items passed
            fail pending/power_mw: nothing fails under the pending row liger_rfi:goals:power_mw: remove the row
    FAIL  record       14 of 18 items passed
            fail power_mw: 201.49, recorded as 233.52 (within 4.67)
    SIGNOFF FAIL liger_rfi (not signed off): 28 passed; failed: goals, record

The goal is met, so its pending row went, and a whole run with ``--record`` renewed
the base's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.2 (r20)
     - release 1.3 (r21)
   * - power on the workload, typical corner
     - 233.5 mW
     - 201.5 mW
   * - flops, SRAMs, clock tree (instance report)
     - 89.5, 83.0, 28.2 mW
     - 62.4, 83.0, 21.8 mW
   * - sign-off's clock figure
     - 28.3 mW
     - 22.1 mW
   * - setup slack, slow corner
     - +0.530 ns
     - +0.407 ns
   * - hold slack, fast corner
     - +0.105 ns
     - +0.066 ns
   * - ``clk`` skew (``clock_skew_ns``)
     - 0.091 ns
     - 0.121 ns (layout check 0.111 ns)
   * - ``clk`` insertion (``clock_latency_ns``)
     - 1.81 ns
     - 2.13 ns
   * - clock slew at the registers, typical
     - 48 ps
     - 51 ps
   * - synthesized cells
     - 75,810
     - 84,165
   * - placed cells (sign-off)
     - 90,030
     - 101,302
   * - starting utilization
     - 58.0%
     - 59.7%

Not done in this run
--------------------

- Revision 1's script stops on the new base (specification, Revisions); its
  layout, sign-off and the attempt at the Metal1 to Metal3 masks are not done.
  Revision 2 was built again as a metal-only change (53 spares, 121 nets, no router
  violation); its checks and sign-off were not run.
- The kit's extra DRC rules, the revisions' and the clean checkout's release runs.
