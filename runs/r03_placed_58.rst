r03: placed at 58%
==================

The core is 2,653 x 1,769 um (die 2,688 x 1,792 um, ratio 1.500) at 58.10% starting
utilization, with all 17 macros in their planned rows and orientations. The floorplan
check passes every item::

    PASS outline: 2688.00 x 1791.72 um
    PASS macro u_flagger.u_state_ram.u_macro: middle row, R0, pins south
    PASS pins: 171 signal pins on their planned edges
    PASS scan: 11453 scan flops of 11453 flops
    check_floorplan: all passed

Timing after global placement, at each repair step::

    placed         clk   WNS  -28.710 ns  TNS  -1917.160 ns  failing endpoints 153
    buffered       clk   WNS   -0.210 ns  TNS     -0.370 ns  failing endpoints 2
    repaired       clk   WNS    0.410 ns  TNS      0.000 ns  failing endpoints 0
    repaired       hclk  WNS    6.890 ns  TNS      0.000 ns  failing endpoints 0

The "placed" figure is before electrical repair, with unbuffered nets of high fanout
(the median pipeline's select lines drive 32 mux bits each). The worst path after
repair is the read of the frame buffer (2P 512x32) into its capture flop: 6.98 ns
from the macro's clock with ideal clocks, 0.41 ns of slack. The early clock tap of
the macros, which the clock tree will add, is not in this figure.

The low-density regions hold 25.8% (median) and 27.1% (flagger) against 44.8% on
average. The design has 84,787 placed instances (2.788 mm2, 59%) after repair.

.. image:: img/r03_placed.png

Not run yet: clock tree, hold, global and detailed routing, scan stitching.
