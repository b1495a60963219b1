r05: port buffers, resets held in shift, routed repair with margins
===================================================================

The fixes of r04 for constraints, timing and electrical rules, on the same RTL:
``buffer_ports`` before the placed repair (134 port buffers), both resets held
inactive by case analysis in the shift SDC, and the routed repair with 0.3 ns of
setup margin and 20% of slew and capacitance margin. Flow figures::

    routed     slow       clk    setup WNS  -1.690 TNS    -3.960 (7)  hold WNS   0.000 TNS     0.000 (0)
    repaired   slow       clk    setup WNS   0.360 TNS     0.000 (0)  hold WNS   0.290 TNS     0.000 (0)
    repaired   fast       clk    setup WNS   3.650 TNS     0.000 (0)  hold WNS   0.120 TNS     0.000 (0)
    router violations 0, antenna violations 0

Sign-off was run on the timing and netlist checks only (``--only
lock,structure,crossings,slack,clocks,electrical,sdc,constrained,exceptions``)::

    PASS  slack        36 of 36 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer47093/X 370.6 fF (at most 300)
    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]

Every mode and corner met setup, hold and recovery. The capacitance misses sat on
buffers that timing repair had added after the electrical repair, so the routed
repair now ends with a second electrical pass at 30% margin. The unread inputs are
the upper half of ``hwdata`` and ``htrans[0]``, now listed with their reason.

.. image:: img/r05_routed.png
