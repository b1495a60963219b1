r01: first floorplan of the full design
=======================================

The first synthesis of the full RTL at DATAPATH_WIDTH = 16 gave 76,136 cells (74,102
without buffers), 11,453 flops and 1.162 mm2 of cells, plus 0.166 mm2 for the scan
flops and 1.399 mm2 of macros. A 3:2 core at 58% for that is 2,653 um wide.

The macro rows of the first floorplan did not fit in it. With 40 um channels the
bottom row of nine macros (2 x 417 + 6 x 237 + 403 = 2,659 um of macros alone)
needed 2,817 um, and the top row about 2,769 um. The floorplan stage widens a core
that is too narrow for its rows, so this run placed at 51.5%::

    core for 58%                4701748.4 um2
    widened: 58% gives a core 2653.44 um wide, short of the 2817.12 um that the macro rows need
    utilization                      51.53 %

Placed timing met both clocks (clk +0.30 ns, hclk +7.24 ns), and the floorplan check
failed on utilization alone.

Fix, for r02: the flag state moves to the east end of the middle row, turned R0 so
that its pins face south onto the flagger, which leaves eight macros in the bottom
row; neighbouring macros share their 20 um halos, so channels are 20 um. The
cell count stays short of the planned 110,000 at the widest accepted datapath, so
DATAPATH_WIDTH stays 16 and the specification's planned size is corrected.
