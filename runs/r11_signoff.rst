r09 to r11: the scan_en tree by location, and a whole sign-off run
==================================================================

r09 replaced the repair-built ``scan_en`` buffers with a tree built by location: the
enable pins are halved across the wider side until groups of at most 8 remain, each
group gets a buffer at its centre, and the buffers are grouped again up to a port
buffer. It built nothing, because the placed repair had already buffered the net and
the port buffer saw 8 loads. r10 first gathers the pins through those buffers and
removes them::

    scan_en: 11462 enable pins, 1965 repair buffers removed
    scan_en tree: 2340 buffers on 4 levels below the port buffer

Sign-off could not read r10's netlist, since each new buffer had the name of its
output net. r11 names them apart; its layout is r10's otherwise. Flow figures::

    repaired     slow       clk    setup WNS   0.460 TNS     0.000 (0)  hold WNS   0.170 TNS     0.000 (0)
    repaired     fast       clk    setup WNS   3.680 TNS     0.000 (0)  hold WNS   0.080 TNS     0.000 (0)
    router violations 0, antenna violations 0

The whole sign-off run on r11 (20 minutes on 10 threads, the kit's extra DRC rules
left out)::

    PASS  lock design size bench structure placement antenna grid crossings equiv
          parasitics electrical slack corners coverage constrained clocks exceptions
          sdc gatesim macros power routing mutants ir rtl lvs drc goals
    N/A   rebuilt frozen levels faults
    ERROR record       error run: runs/signoff.csv has no row for liger_rfi: run once with --record, and commit it
    figures: setup_slack_ns=0.251139 hold_slack_ns=0.053948 power_mw=227.2 ir_drop_pct=0.295
             placed_cells=87204 utilisation_pct=66.15 clock_skew_ns=0.356 port_skew_ns=0.094
             mutants_percent=86.7 control_mutants_percent=85 lines_percent=99.89 branches_percent=99.90

The project's own checks on r11: the layout check passes (outline 1.5002, 58.04% at
the floorplan, pins on their edges, 17 macros facing the logic, no TopMetal2 shape);
the clock check passes (clk registers within 0.269 ns of insertion, hclk 0.070 ns,
the SRAM pins 0.373 ns ahead, at most 6 sinks a leaf in the flagger and register
file), so its pending row of r06 (0.328 ns) is dropped; the scan shift passes all eight chains (seven of 1,605 flops, one
of 220) and the reset simulation from X finds no unknown control output. The routed
netlist is proved equal to the RTL.

The run with ``--record`` then wrote runs/signoff.csv and ended ``SIGNOFF PASS
liger_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. A
fresh checkout of commit f281538 rebuilt the same routed DEF (same SHA-256), and
the whole run on it compared the figures too (22 minutes on 8 threads)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS liger_rfi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's DRC deck with its extra rules, run once on r11 from a copy of the
configuration with ``extra_rules = true`` (``--only drc``, 62 minutes)::

    PASS  drc          3 of 3 items passed, 3735 s
            note: density was not checked

Not run: the kit's density rules, and any fill.

.. image:: img/r11_routed.png
