r20: release 1.2, spare cells and decap in the base, both revisions metal-only
===============================================================================

A clean clone of commit 5897924 ran ``make -j 3 signoff SIGNOFF_FLAGS=--record``: the
base's flow to GDS with its spare cells and decap, both revisions as metal-only
changes on its routed database, the project's checks of all three (layout, spare and
clock checks, scan shift, reset from X, equivalence, the hand-off views of all three
with their checks, revision 1's proof), and then the whole sign-off runs of the base,
revision 1 and revision 2, one at a time, each writing its figures to
runs/signoff.csv. The base's routed DEF is the same, byte for byte, as run r19's.
The release runs (``signoff run ... --release``) followed on the same build.

Last lines of the three whole runs, with ``--record``::

    SIGNOFF PASS liger_rfi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS liger_rfi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The clone had no lock file beside it for the first two whole runs, so their ``lock``
check was not applicable. The file was put in place before revision 2's whole run,
and that run and the three release runs compared it.

Last lines of the three release runs on the same build::

    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS liger_rfi_eco2: 31 passed; not applicable: rebuilt, levels, faults

They took 19, 21 and 21 minutes on 12 threads. The whole runs with
``--record`` took 26, 26 and 24 minutes on 8 threads, beside a CI trial for the
first of them.

.. image:: img/r20_routed.png
   :width: 100%

Items of the release runs' reports (report.json of each run), the kit's DRC deck
with the decap cells in place among them::

    liger_rfi drc deck: ran 590 KLayout rules; markers in build/signoff/liger_rfi/drc
    liger_rfi lvs gds/wires: 0 shapes of the database are missing from the GDS
    liger_rfi ir drop/VSS: 0.30417 % (at most 3), 3.65 mV at u_reorder.read_q0[1]$_DFF_P_ (35.943, 223.322)
    liger_rfi ir drop/VDD: 0.089083 % (at most 3), 1.07 mV at _071256_ (802.561, 233.94)
    liger_rfi placement legal: check_placement: clean
    liger_rfi_eco1 frozen base_layers: 0 changes
    liger_rfi_eco1 frozen layer/Via4: 0 changes
    liger_rfi_eco1 frozen clock_tree: 0 changes
    liger_rfi_eco1 equiv registers: 11456 of 11456 registers' next states proved equal to the synthesised netlist
    liger_rfi_eco2 frozen base_layers: 0 changes
    liger_rfi_eco2 frozen layer/Via3: 0 changes
    liger_rfi_eco2 frozen layer/Metal4: 0 changes
    liger_rfi_eco2 antenna nets: 0 nets break an antenna rule

The base against release 1.1
----------------------------

Sign-off's figures at the slow corner for setup and the fast corner for hold, power
on the workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r17)
     - release 1.2 (r20)
   * - setup slack
     - +0.581 ns
     - +0.530 ns
   * - hold slack
     - +0.094 ns
     - +0.105 ns
   * - ``clk`` skew, slow corner (``clock_skew_ns``)
     - 0.128 ns
     - 0.091 ns (layout check 0.093 ns)
   * - SRAM clock lead (layout check)
     - 0.389 ns
     - 0.379 ns
   * - leaf room in ``u_flagger`` and ``u_regs`` (layout check)
     - widest 6 sinks
     - widest 6 sinks, spare flops counted
   * - placed cells (sign-off, decap aside)
     - 87,617
     - 90,030: 87,672 function, 1,764 spare, 594 spare ties
   * - decap cells
     - 0
     - 47,314 (1,500 pF at the slow corner)
   * - static drop, VSS and VDD
     - 0.31%, 0.08%
     - 0.30%, 0.09%
   * - power on the workload, clock tree
     - 231.9 mW, 27.3 mW
     - 233.5 mW, 28.3 mW
   * - DRC, LVS, antennas
     - clean
     - clean, rule M1.b included with the decap

Revisions
---------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - spare cells used
     - 101: 85 gates, the flop, 10 ``buf_2``, 5 ``buf_8`` (the tap and a repeater
       halfway to the flag compare among them)
     - 73: 49 gates, 2 flops, 12 ``buf_2``, 10 ``buf_8``
   * - spares' distance from their wanted places, mean and largest
     - 29.5 um, 156.4 um
     - 98.3 um, 417.2 um
   * - nets rerouted (sign-off)
     - 195
     - 151
   * - nets changed by layer (a frozen run with every layer listed)
     - Metal2 and Via2 195, Via3 and Metal4 175, none above
     - Metal2 and Via2 151, none above Metal3
   * - masks changed
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal3, Via1 to Via2
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - setup and hold slack (sign-off)
     - +0.172 ns, +0.105 ns
     - +0.530 ns, +0.105 ns
   * - setup at the endpoints it touches, base and after (flow)
     - ``state_write_data`` +1.08, +0.07 ns; ``cleaned_re`` +2.33, +1.40 ns;
       ``cleaned_im`` +2.03, +1.10 ns; ``flag_q`` +2.62, +1.69 ns; ``hrdata[0]``
       +7.25, +6.51 ns
     - ``status`` +8.25, +8.24 ns; ``irq_enable`` +8.40, +8.38 ns; ``hrdata[1]``
       +7.34, +5.70 ns; ``hrdata[3]`` +7.64, +5.83 ns; ``irq`` +8.71, +8.41 ns
   * - delay cells for hold
     - none needed
     - none needed

Each revision's routed netlist is proved equal to its own patched RTL by the
project's check, which names the spare flop of each new register after it, and scan
shift passes through all eight chains of each::

    equivalence: PASS: build/eco1/final/liger_rfi.v equals the RTL
    SCAN SHIFT PASS: 8 chains, pattern of 1669 bits
    equivalence: PASS: build/eco2/final/liger_rfi.v equals the RTL
    SCAN SHIFT PASS: 8 chains, pattern of 1669 bits

A register map that names a spare flop which is not in the netlist fails the check
before it runs (seen once, on revision 2's netlist)::

    spare flop spare_nonexistent_sdfrbpq_1 is not in the netlist once
    equivalence: FAIL: cannot prepare the netlist copy

Not run: the kit's extra DRC rules on these three layouts (they ran on release 1.1's,
r17), the density rules and metal fill.
