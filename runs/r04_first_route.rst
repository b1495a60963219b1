r04: first routed pass and sign-off
===================================

The first pass from RTL to GDS, on the floorplan of r03. The chains are stitched
by location (seven of 1,605 flops on ``clk``, one of 219 on ``hclk``), the trees are
built with the SRAM clock pins 0.44 ns ahead of the registers, and the routed design
is repaired once with extracted parasitics. The router finished with no violation
and no antenna fault. The flow's own figures, at the slow and fast corners::

    routed     slow       clk    setup WNS  -0.280 TNS    -0.860 (5)  hold WNS  -0.020 TNS    -0.060 (4)
    repaired   slow       clk    setup WNS   0.080 TNS     0.000 (0)  hold WNS   0.170 TNS     0.000 (0)
    repaired   fast       clk    setup WNS   3.640 TNS     0.000 (0)  hold WNS   0.060 TNS     0.000 (0)
    repaired   slow       hclk   setup WNS   7.160 TNS     0.000 (0)  hold WNS   0.320 TNS     0.000 (0)

The whole sign-off run on this layout (stopped in the DRC deck, see below)::

    PASS  placement, antenna, grid, equiv, parasitics, corners, clocks, exceptions,
          constrained, sdc, power, rtl, routing, macros, ir, coverage, bench, design, size
    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 103 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 9 pins over; worst _092692_/A1 2.908 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 12 pins over; worst load_slew41521/X 328 fF (at most 300)
                       fail port_buffers: 43 ports meet logic with no buffer or pad between
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.19391 ns, u_fft_inv.delay64_read_word[2]$_DFF_P_/Q
                           to u_fft_inv.u_stage64.out_im[12]$_DFF_P_/D; 3 of 23589 endpoints miss
                       fail output_setup/shift/slow_1p08V_125C: -10.895 ns, hresetn to hrdata[18]; 34 of 76 endpoints miss
                       fail recovery/shift/slow_1p08V_125C: -0.054504 ns, rst_n to u_framer.valid_q$_DFF_PP0_/RESET_B
    FAIL  lvs          fail gds/wires: 1531738 shapes of the database are missing from the GDS
    FAIL  gatesim      0 of 22 items passed: hreadyout low or hresp high while hresetn is asserted
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught

Failing checks by class, and what followed:

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
   * - constraints (slack, shift)
     - In the shift mode the reset bypass makes both resets reach the AHB outputs and
       every flop directly, under the 8 ns reset bound.
     - The tester holds both resets inactive while it shifts: case analysis in the
       shift SDC.
   * - timing (slack, func)
     - Sign-off times the slow corner with 12% more wire capacitance than the
       extraction rules give; the routed repair kept no margin.
     - Routed repair with 0.3 ns of setup margin.
   * - electrical
     - No port buffers; nets lengthened by rerouting after repair.
     - ``buffer_ports`` before the placed repair; slew and capacitance repaired
       with 20% margin.
   * - netlist (structure, crossings)
     - Nothing was listed yet.
     - ``[[allow]]`` for the unused AHB bits and ``[[crossing]]`` entries from the
       specification's Crossings table.
   * - layout (lvs)
     - The GDS merge gave each route the LEF's layer order as its GDS number.
     - The merge reads the kit's stream settings and layer map.
   * - function (gatesim)
     - From an all-ones or random start the address-phase flops, which have no
       reset, pulled ``hreadyout`` low before the first ``hclk`` edge of the reset.
     - An RTL change: a flag cleared by ``hresetn`` gates the hold.

The DRC deck was stopped after 12 minutes, because it ran on the broken GDS. The
design has 86,846 placed instances besides fill (2.825 mm2 of cells and macros, 60%
of the core).

.. image:: img/r04_routed.png
