Liger-RFI integration notes
===========================

Liger-RFI is a hard block of 2,688 x 1,791.72 um in IHP SG13G2 that cleans one
polarization of the station's baseband stream. The chip carries two instances, one
for each polarization. Each takes the down-converter's stream on its west edge,
returns the cleaned stream to the trigger on its east edge, and has its AHB-Lite
slave, interrupt, scan ports and ``hclk`` on its north edge. Its south edge has no
pins, because it abuts the other instance. The ports and registers are specified in
the interface specification, and the function in the specification.

Coordinates below are in um, with the origin at the south-west corner of the block, as
in its LEF and DEF, and a pin's coordinate is the centre of its shape along the edge.
Figures marked r12 come from the base layout of run r12, which is the layout of r11
rebuilt from a clean checkout, and from the sign-off run on it. Release 1.1 (run r17)
changed only the clock tree and what its repair touched, and release 1.2 (run r20)
added spare cells and decap in the rows' free space. Release 1.3 (run r23) laid the
base out again in the same outline with its new delay lines, and release 1.4 (run r25)
did the same with its shorter median pipeline and twiddle multipliers. Release 1.5 did
the same with the probe's 2-bit tag (19 more flops) and a routed repair that trims the
gated words of the clock gate groups on the routed wires. Release 1.5's figures come
from run r26 and from the sign-off run on its base. The outline, the order of the
macros and the power grid of r12 stand, except that the middle macro row's position
follows the cell area and takes its bus-gap strap along. The pins are placed again in
each layout. The pin positions and that strap are therefore r26's, and other figures
are marked with the run that gave them.

Hand-off views
--------------

``make views`` writes the views of the base layout into ``build/views/base/``. The
revisions get their own folders (see Revisions). ``make signoff`` and ``make release``
build every file of the table below for all three layouts and check them.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``liger_rfi.lef``
   * - layout
     - ``liger_rfi.gds``
   * - netlist
     - ``liger_rfi.v``
   * - timing model, one for each corner
     - ``liger_rfi.CORNER.lib``
   * - parasitics, one for each corner
     - ``liger_rfi.CORNER.spef``
   * - constraints, one for each mode and corner
     - ``liger_rfi.func.CORNER.sdc``, ``liger_rfi.shift.CORNER.sdc``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner. The
SPEF files carry sign-off's capacitance scale of 1.12 at the slow corner and 0.88 at
the fast one in their ``*C_UNIT`` line, so a reader must honour that line to get the
capacitance that the block was signed off with.

The view checks read each SDC file with the netlist and the SPEF of its corner in
OpenSTA. They fail where an object query of the file matches nothing or an endpoint
is left unconstrained, and in neither mode is an endpoint unconstrained by intent.

The abstract blocks Metal1 to Metal5 over the whole outline, so chip wires reach the
signal pins from outside the edges. On TopMetal1 it holds only the supply straps,
which are the supply pins, and the chip crosses the block on TopMetal2.

Two instances
-------------

The first instance is placed upright (R0). The second is mirrored about the x axis
(MX, which LEF and DEF call FS) and placed directly south of the first, so that the
two south edges meet. Nothing of the block lies closer to its south edge than one
scan wire between two spare flops, which runs on Metal3 at y = 8.40 from x = 1,238.40
to 1,517.76, under the bottom row's macros, and lands on Metal2 down to y = 8.26. The
TopMetal1 VSS straps in the bottom row's channels start at y = 10.71, and no other
signal wire comes below y = 89.46 (routed DEF, r26). The two instances can therefore
abut with no gap and keep 16.51 um between their nearest shapes, the two copies of
that scan wire.

Mirroring keeps the x coordinates and turns a block coordinate y into 1,791.72 - y,
counted from the lower edge of the mirrored footprint. A point of either instance is
therefore as far from the shared edge as its counterpart in the other.

.. list-table::
   :header-rows: 1

   * - item in the block
     - upright instance (R0)
     - mirrored instance (MX)
   * - west pin at block y
     - west edge, at y above the shared edge
     - west edge, at y below the shared edge
   * - east pin at block y
     - east edge, at y above the shared edge
     - east edge, at y below the shared edge
   * - north pin at block x
     - north edge of the pair, at x
     - south edge of the pair, at x
   * - TopMetal1 supply strap at block x
     - at x
     - at x

The west and east pins keep their edge and their layer, and their order along the
edge reverses when it is read from the chip's south to its north. In the upright
instance the west edge carries, from south to north, ``clk`` (880.32), ``rst_n``
(1,019.76), then the stream band from ``in_q[15]`` (1,058.40) to ``in_i[12]``
(1,074.78) (r26). In the mirrored instance the same pins lie at 911.40, 771.96, and
from 733.32 down to 716.94, so from south to north it reads ``in_i[12]`` first and
``clk`` last. The north pins of the mirrored instance face the south of the chip,
keep their layers, and keep their order from west to east.

Signal pins
-----------

The west and east pins are on Metal3 at its track pitch of 0.42 um. They sit in the
logic band between the middle macro row and the turned RAMs. The north pins are on
Metal2 and Metal4 at the vertical track pitch of 0.48 um, in the channel between the
top macros of the two FFTs (x = 1,682.88 to 1,728.00). Many tracks there carry one
pin on Metal2 and a second pin on Metal4 at the same x. Each pin is a rectangle
touching the die edge, 0.20 um wide and 0.72 um deep.

The pins were placed for short wires, not in bus order, so the bits of a bus are
interleaved with each other and with other groups. For example, the west band reads
``in_q[15]``, ``in_i[4]``, ``in_i[8]``, ``in_q[12]`` from its south end. The table
gives the extent of each group, taken from the routed DEF of r26. The abstract holds
the position of each bit, and the abstract check finds the pins as in the routed
layout.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - first (um)
     - last (um)
   * - ``clk``
     - west
     - Metal3
     - 1
     - y 880.32
     -
   * - ``rst_n``
     - west
     - Metal3
     - 1
     - y 1,019.76
     -
   * - ``in_q[15:0]``
     - west
     - Metal3
     - 16
     - y 1,058.40 (``in_q[15]``)
     - y 1,071.84 (``in_q[7]``)
   * - ``in_i[15:0]``
     - west
     - Metal3
     - 16
     - y 1,058.82 (``in_i[4]``)
     - y 1,074.78 (``in_i[12]``)
   * - ``in_valid``
     - west
     - Metal3
     - 1
     - y 1,071.42
     -
   * - ``out_q[15:0]``
     - east
     - Metal3
     - 16
     - y 1,048.74 (``out_q[12]``)
     - y 1,074.78 (``out_q[4]``)
   * - ``out_i[15:0]``
     - east
     - Metal3
     - 16
     - y 1,050.42 (``out_i[14]``)
     - y 1,071.84 (``out_i[6]``)
   * - ``out_valid``
     - east
     - Metal3
     - 1
     - y 1,073.10
     -
   * - ``hwdata[31:0]``
     - north
     - Metal2 (16), Metal4 (16)
     - 32
     - x 1,682.88 (``hwdata[10]``, ``hwdata[11]``)
     - x 1,724.16 (``hwdata[16]``, ``hwdata[17]``)
   * - ``hresetn``
     - north
     - Metal2
     - 1
     - x 1,683.84
     -
   * - ``test_mode``
     - north
     - Metal2
     - 1
     - x 1,684.80
     -
   * - ``scan_en``
     - north
     - Metal2
     - 1
     - x 1,686.72
     -
   * - ``haddr[7:0]``
     - north
     - Metal2 (5), Metal4 (3)
     - 8
     - x 1,688.64 (``haddr[2]``, ``haddr[4]``)
     - x 1,702.08 (``haddr[7]``)
   * - ``irq``
     - north
     - Metal2
     - 1
     - x 1,690.56
     -
   * - ``hrdata[31:0]``
     - north
     - Metal2 (19), Metal4 (13)
     - 32
     - x 1,695.36 (``hrdata[3]``)
     - x 1,728.00 (``hrdata[16]``, ``hrdata[17]``)
   * - ``hready``
     - north
     - Metal2
     - 1
     - x 1,697.76
     -
   * - ``hwrite``
     - north
     - Metal4
     - 1
     - x 1,697.76
     -
   * - ``hsize[2:0]``
     - north
     - Metal2
     - 3
     - x 1,698.24 (``hsize[0]``)
     - x 1,699.68 (``hsize[1]``)
   * - ``htrans[1:0]``
     - north
     - Metal2
     - 2
     - x 1,704.00 (``htrans[1]``)
     - x 1,725.12 (``htrans[0]``)
   * - ``hsel``
     - north
     - Metal2
     - 1
     - x 1,704.48
     -
   * - ``scan_out[7:0]``
     - north
     - Metal2 (5), Metal4 (3)
     - 8
     - x 1,706.40 (``scan_out[4]``)
     - x 1,725.60 (``scan_out[5]``, ``scan_out[7]``)
   * - ``hresp``
     - north
     - Metal2
     - 1
     - x 1,710.72
     -
   * - ``hclk``
     - north
     - Metal2
     - 1
     - x 1,711.20
     -
   * - ``hreadyout``
     - north
     - Metal4
     - 1
     - x 1,711.20
     -
   * - ``scan_in[7:0]``
     - north
     - Metal2 (3), Metal4 (5)
     - 8
     - x 1,714.08 (``scan_in[7]``)
     - x 1,716.96 (``scan_in[0]``)

The west edge carries 35 pins, the east edge 33 and the north edge 103, which makes
171 signal pins. With the two supplies the abstract has 173.

Supplies
--------

The block's supply pins are its TopMetal1 straps, which run north to south over the
whole core, macros included. The chip meets them from TopMetal2.

.. list-table::
   :header-rows: 1

   * - supply
     - full-height straps
     - short straps
   * - VSS
     - 45, centred at x = 27.28 + 60k (k = 0 to 44, last at 2,667.28)
     - 5 in the channels between the bottom-row macros (x = 466.58, 943.10,
       1,811.20, 2,115.02 and 2,406.86, from y = 10.71 to about 227), and 1 in the
       middle row's bus gap (x = 760.70, y = 320.67 to 503.37, r26)
   * - VDD
     - 44, centred at x = 57.28 + 60k (k = 0 to 43, last at 2,637.28)
     - 6 in the channels between the bottom-row macros (x = 459.74, 936.26,
       1,234.94, 1,519.94, 1,816.34 and 2,108.18, from y = 11.12 to 227.43)

The straps are 3.2 um wide. Each supply repeats at a 60 um pitch, and a VDD strap
lies 30 um east of each VSS strap. The full-height straps run from y = 11.12 to
1,780.60, which is 11.12 um inside both the south and the north edge, so they map
onto themselves in the mirrored instance. The abstract has 50 VDD and 51 VSS pin
shapes (routed DEF and the abstract check, r26).

Chip straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block assumes that the chip's TopMetal2 straps run east to west across it every
200 um, the first 100 um from its south edge, at y = 100, 300, ..., 1,700. That is
nine lines on each instance (specification, Power grid). In the pair they lie 100,
300, ..., 1,700 um on either side of the shared edge, which is a single grid of
200 um pitch across both instances.

Sign-off's drop analysis fed each supply wherever one of its TopMetal1 straps
crosses one of these lines. That gives 402 VDD points (44 x 9 on the full
straps and 6 on the short ones at y = 100) and 411 VSS points (45 x 9, 5 at y = 100
and the bus-gap strap at y = 500). The analysis thus fed both supplies on all nine
lines, so the chip must bring VDD and VSS to each line, for example as two straps
side by side. A grid that puts VDD and VSS on alternate lines feeds each supply only
every 400 um, and the block's drop would have to be analysed again with those feed
points.

Drop budget
~~~~~~~~~~~

The limit is 3% of the 1.2 V supply on each rail (36 mV), shared between the chip's
grid and the block's, whose drops add. The block uses 0.28% and leaves the chip
2.72% (32.7 mV) on each rail, from the supply pads to the feed points above.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (sign-off)
     - worst point in the block
     - left to the chip
   * - VSS
     - 0.28% (3.31 mV, r26)
     - (40.3, 223.3), beside the reorder banks at the west edge
     - 2.72%
   * - VDD
     - 0.08% (1.02 mV, r26)
     - (262.6, 1,452.0)
     - 2.92%

Both rails' figures come from the sign-off run on release 1.5's base (r26).

The block draws 191.5 mW at the typical corner on the testbench's sustained workload
(sign-off, release 1.5's base, r26), which is 160 mA from 1.2 V for each instance and
383 mW for the chip's two. The clock tree takes 20.7 mW of it, the SRAMs 83.0 mW and
the flops 52.1 mW. Release 1.4 drew 191.1 mW (r25), with 52.0 mW in the flops and
20.2 mW in the clock tree. Release 1.3 drew 201.9 mW (r23), with 62.4 mW in the flops
and 22.3 mW in the clock tree. Most of the difference from release 1.3 is in the
flops, because release 1.4 took 1,440 registers out of the median network and the
twiddle multipliers. Release 1.2 drew 233.5 mW (r20), with 28.3 mW in the clock
tree. In release 1.3 both revisions drew the same as the base, to 0.1 mW (r23).
In release 1.5 revision 1 draws 191.6 mW and revision 2 191.5 mW (r26).

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's block holds 1,200 pF of decap between VDD and VSS at the slow corner, as
releases 1.3 and 1.4 did (release 1.2 held 1,500 pF), in 32,182 ``decap_8`` and 6,632
``decap_4`` cells that fill 15.4% of its rows (r26). By cell area, 39% of it lies in
the band between y = 1,200 and 1,600 um and 20% between y = 600 and 800 um, spread
across the width of the block (specification, Decoupling capacitance). It leaks about
28 uW at the typical corner (sign-off, r26). The chip's own decap and its package need
not allow for the block's clock edge beyond that.

The block also holds 2,003 spare cells and 666 tie cells for them (r26), which do
not switch. The 135 spare flops are sinks of the clock trees and sit in the scan
chains, so the clock power and the chains' lengths below include them.

TopMetal2, fill and density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the chip. The block has no shape on TopMetal2 or TopVia2 (layout
check and sign-off's routing check, r26), and its abstract leaves TopMetal2 open. The
straps, rings and long wires that the chip draws over the block must therefore meet
the kit's rule TM2.bR by themselves. That rule asks for 5 um, instead of the 2 um of
TM2.b, between two TopMetal2 lines that run side by side for more than 50 um where at
least one of them is wider than 5 um. The kit's KLayout deck checks it among its
recommended rules, and not inside inductor regions. A VDD and a VSS strap along one
line over the block run side by side for the full 2,688 um, so they fall under it.

The block carries no metal fill, and the kit's density rules were not run on it
(runs r11 and r12). Its TopMetal1 straps cover about 11% of its outline, against the
kit's global TopMetal1 window of 25% to 70% (TM1.c and TM1.d), and TopMetal2 has the
same window (TM2.c and TM2.d). Fill and the density check are the chip's to do, over
the blocks' area too. The abstract blocks Metal1 to Metal5 over the whole block and
shows only the straps on TopMetal1, so fill for those layers has to be drawn on the
merged layout rather than from the abstract.

Clocks
------

``clk`` is the 125 MHz sample clock and ``hclk`` the 50 MHz AHB-Lite clock. The two
are asynchronous to each other. The block was timed with an ``sg13g2_buf_8`` driving
each clock pin.

The insertion delay is the mean arrival at the block's registers, midway between the
early and late arrival at each register and taken without the SRAMs. The timing models
carry it in their clock tree arcs. To line up the chip's interface registers with the
block's, the chip's tree should reach the block's clock pin earlier than those
registers by this delay.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk``
     - 2.110 ns
     - 1.395 ns
     - 0.987 ns
   * - ``hclk``
     - 0.766 ns
     - 0.493 ns
     - 0.339 ns

The figures are sign-off's ``clock_arrival`` figures of release 1.5's base (run r26),
whose word gates' group taps set the ``clk`` tree's insertion (release 1.1 had
1.837 ns and 0.959 ns at the slow corner, r17), and the ``func`` and ``shift`` modes
give the same, since they share the tree. Release 1.0 had 1.783 ns and 0.661 ns at
the slow corner: the designed ``clk`` trunk waits for its longest branch, the median
network's gate, and ``hclk`` now leads its register file's gate by that gate's branch
(specification, Scan and clock trees). Release 1.4 kept the tree's design and built
it again on the smaller placement, and at the slow corner it reaches the ``clk``
registers 0.038 ns sooner and the ``hclk`` registers 0.024 ns later than release
1.3's tree did (2.122 ns and 0.767 ns, r23). Release 1.5 kept the tree's design
again, and at the slow corner its tree reaches the ``clk`` registers 0.026 ns later
and the ``hclk`` registers 0.025 ns sooner than release 1.4's did (2.084 ns and
0.791 ns, r25). The hand-off SDC holds the arrivals
measured on the hand-off parasitics, which read the ``clk`` insertion about 0.02 ns
later than sign-off at the slow corner.

Each clock pin drives one buffer beside it: ``clk`` the trunk's root
(``sg13g2_buf_16``), 0.020 pF at the slow corner and 0.022 pF at the fast one in the
timing models, and ``hclk`` its tree's root, 0.078 and 0.066 pF (release 1.5's models,
r26). The block was timed with a clock slew of that driver's into these loads. The
largest slew at a register clock pin is 52 ps at the typical corner (sign-off, r26,
limit 150 ps). The SRAMs' fast timing views are at -55 C, against -40 C for the cells;
the kit has no SRAM view at -40 C. The extraction's resistance is nominal at every
corner, and its capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
one.

.. list-table::
   :header-rows: 1

   * - skew figure
     - value
     - source
   * - ``clk`` skew over its registers, largest of the three corners (typical)
     - 0.142 ns, against the plan's 0.15 ns
     - sign-off ``clock_skew_ns``, r26
   * - ``clk`` registers' clock arrival in sign-off's timing report, slow and fast
       corner
     - 2.060 to 2.193 ns (0.132 ns) and 0.924 to 1.064 ns (0.141 ns)
     - sign-off timing report, r26
   * - ``hclk`` registers' clock arrival in sign-off's timing report, slow corner
     - 0.723 to 0.828 ns (0.106 ns)
     - sign-off timing report, r26
   * - ``clk`` registers with the flow's extraction, slow corner
     - 0.136 ns (2.077 to 2.213 ns)
     - layout clock check, r26
   * - ``hclk`` registers with the flow's extraction, slow corner
     - 0.107 ns
     - layout clock check, r26
   * - ``clk`` port registers (79) around the mean, slow, typical and fast
     - 0.037, 0.052 and 0.057 ns (limit 0.5 ns)
     - sign-off, r26
   * - ``hclk`` port registers (116) around the mean, slow, typical and fast
     - 0.062, 0.055 and 0.047 ns (limit 0.6 ns)
     - sign-off, r26
   * - SRAM clock pins ahead of the ``clk`` register mean
     - 0.382 ns at the slow corner (planned 0.4 ns within 0.075 ns)
     - layout clock check, r26

Release 1.0's ``clk`` tree spread over 0.356 ns at the slow corner, nearly all of it
one branch routed round the middle macro row; release 1.1's designed trunk crosses
the row only through its gaps.

Port budgets
------------

The block was closed to the budgets below (the specification's limits). A delay of a
port counts from the edge of its clock as it arrives at the block's registers, at the
mean insertion delay above. The functional constraints take their reference from the
sign-off command's ``at_mean_arrival`` procedure. It names the clock and, as the
reference pin, the clock pin of one rising-edge register of that clock whose
insertion delay is nearest that clock's mean, judged by its worst deviation over the
corners. The hand-off SDC in ``build/views/NAME/`` stands alone. It replaces the
reference pin with the mean arrival as a number for its corner (``clk_arrival`` and
``hclk_arrival``), added to each port delay, and propagates the clocks.

For example, at the slow corner the ``clk`` edge reaches the block's registers
2.110 ns after it reaches the ``clk`` pin (r26). ``in_i`` must then be stable at its pin
3.6 ns after that mean arrival, and may change from the mean arrival on (minimum
delay 0). For an output, the chip has 3.2 ns from the pin to its capturing register,
setup included, when that register's clock is aligned with the mean arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - driver or load
   * - ``in_valid``, ``in_i``, ``in_q``
     - ``func``
     - ``clk``
     - 0, 3.6 ns
     -
     - ``sg13g2_buf_4``
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - ``clk``
     -
     - 0, 3.2 ns
     - 20 fF
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``func``
     - ``hclk``
     - 0, 10.0 ns
     -
     - ``sg13g2_buf_4``
   * - ``hresetn``, its release
     - ``func``
     - ``hclk``
     - 0, 10.0 ns
     -
     - ``sg13g2_buf_8``
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``func``
     - ``hclk``
     -
     - 0, 9.0 ns
     - 20 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``func``
     - ``clk``
     - 0, 3.2 ns (40%)
     - 0, 3.2 ns (40%)
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - ``hclk``
     - 0, 8.0 ns (40%)
     - 0, 8.0 ns (40%)
     - ``sg13g2_buf_4``, 20 fF
   * - stream ports, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``shift``
     - ``clk``
     - 0, 16.0 ns (40%)
     - 0, 16.0 ns (40%)
     - ``sg13g2_buf_4``, 20 fF
   * - AHB-Lite ports, ``irq``, ``scan_in[7]``, ``scan_out[7]``
     - ``shift``
     - ``hclk``
     - 0, 16.0 ns (40%)
     - 0, 16.0 ns (40%)
     - ``sg13g2_buf_4``, 20 fF
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - both
     -
     -
     -
     - ``sg13g2_buf_8``

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``, and both
resets are held at 1 in ``shift``, so these pins are not timed against a clock. In
``func`` the delay from ``rst_n`` to its synchronizer is bounded to 8.0 ns, with no
hold check, and the release of ``hresetn`` has the AHB-Lite input budget above, with
recovery and removal checked against ``hclk`` at each of the three flops that it
clears (the synchronizer's two stages and the flag that keeps ``hreadyout`` high in
reset). The block was timed with 240 ps of setup uncertainty on ``clk``, 600 ps
on ``hclk``, 50 ps of hold uncertainty on both, and a 5% derate on cells and wires.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are active
low. Each is asserted asynchronously and released through a two-stage synchronizer
in its own domain, which ``test_mode`` bypasses. A reset ends at the second rising
edge of its domain's clock after the pin rises, and the logic accepts input from the
third. Either reset can be applied alone or with the other (specification, Clocks,
resets and modes).

Each reset must stay low for at least 10 ``hclk`` periods (200 ns, or 25 ``clk``
periods) with both clocks running. That covers the synchronizers and the handshakes
between the two domains.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - after release
   * - ``rst_n``
     - The datapath stops, ``out_valid`` falls at once and ``out_i`` and ``out_q`` go
       to zero. The history, the flag state and the frame schedule are cleared, and
       the ``clk`` side forgets its configuration and any armed probe. The registers
       keep their values.
     - The ``hclk`` side sends a fresh configuration. The first ``in_valid`` that can
       start the new schedule is the one sampled at the third ``clk`` edge after
       ``rst_n`` rises.
   * - ``hresetn``
     - Every register returns to its reset value, the sticky status and an
       outstanding probe are cleared, and ``irq`` falls. ``hreadyout`` is high and
       ``hresp`` low from the moment ``hresetn`` is asserted. The datapath keeps
       running on its applied configuration.
     - The reset values are sent to the ``clk`` side and taken at a frame boundary. A
       transfer whose address phase falls in the first ``hclk`` cycle after release is
       held with ``hreadyout`` low until the internal reset ends, then performed.

The chip must hold ``hready`` high and drive ``htrans`` IDLE while ``hresetn`` is
asserted, and release ``hresetn`` from an ``hclk`` register, as AHB-Lite requires,
so that the release reaches the pin within 10.0 ns of the mean arrival of the
``hclk`` edge that launches it, and not before that arrival (Port budgets; interface specification,
AHB-Lite slave, and specification, Clocks, resets and modes). ``rst_n`` needs no
relation to ``clk``.

Scan
----

All flops are scan flops, on eight chains stitched by location. Chain *n* runs
from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses clocks, so none has a
lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, base
     - revision 1
     - revision 2
   * - 0 to 4
     - ``clk``
     - 1,437 each
     - 1,437 each
     - 1,437 each
   * - 5 and 6
     - ``clk``
     - 1,438 each
     - 1,438 each
     - 1,438 each
   * - 7
     - ``hclk``
     - 244
     - 244
     - 244

The chains include the 135 spare flops (119 on ``clk`` and 16 on ``hclk``, 4 of them
behind the register file's clock gate), and a revision's new registers are spare flops
already in them, so the chains have the same order and length in all three layouts
(release 1.5, run r26). Release 1.5 adds the probe tag's 19 flops, 11 in the ``clk``
chains and 8 in chain 7, to release 1.4's 1,435 and 1,436 and 236 (r25). Release 1.4's
``clk`` chains are about 200 flops shorter than release 1.3's 1,641 and 1,642, for the
registers that it took out of the median network and the twiddle multipliers. Release
1.2 had 1,620 flops in each ``clk`` chain, and release 1.1 1,605 and 220 in chain 7.
The scan shift simulation of each routed netlist passes through all eight chains. Each
build writes its chain order, counted from ``scan_in``, next to its routed layout
(``chains.txt``).

In shift, ``scan_en`` and ``test_mode`` are 1, and the tester runs both clocks at
40 ns (25 MHz). It must hold ``rst_n`` and ``hresetn`` high for the whole shift,
because a reset would clear the chains. ``scan_en`` also drives the test enable of
the clock gates, and it reaches its loads through a buffer tree inside the block.
Only the shift is a timed mode. Capture runs through the functional paths, which are
timed at the functional periods with ``test_mode`` at 0, and neither mode times a
change of ``scan_en`` or ``test_mode``.

Revisions
---------

The block is delivered in three revisions, each in the same outline and with the
same pins. Software tells them apart by the ID register, whose bits 7:0 read 1, 2
and 3.

.. list-table::
   :header-rows: 1

   * - revision
     - ID
     - change
     - registers
     - new flops
   * - base
     - 0x4C524601
     -
     -
     -
   * - revision 1, flag hysteresis (``eco1``)
     - 0x4C524602
     - A bin flagged in the previous frame stays flagged while its log power exceeds
       background plus THRESHOLD minus 1,021 units (3 dB, rounded up). The lowered
       threshold is zero where THRESHOLD is 1,021 or less.
     - only ID changes
     - ``u_flagger.state_word[15]`` on the spare flop
       ``spare_flag_compare_245_sdfrbpq_1``, chain 5, position 334 (r26)
   * - revision 2, flag-count alarm (``eco2``)
     - 0x4C524603
     - A sticky status bit is set when one frame flags more than 64 bins, and is ORed
       into ``irq``.
     - STATUS bit 3 FLAG_ALARM (write 1 to clear), IRQ_ENABLE bit 3
     - ``u_regs.status[3]`` on ``spare_register_file_138_sdfrbpq_1`` (chain 7,
       position 22) and ``u_regs.irq_enable[3]`` on
       ``spare_register_file_136_sdfrbpq_1`` (chain 7, position 24), on two of the
       register gate's ``hclk`` leaves (r26)

Neither revision changes a port, a pin, the outline, the power grid or the clock
tree. In revision 2, ``hresetn`` clears FLAG_ALARM and its enable, and ``rst_n``
leaves both as they are.

From release 1.2 both revisions are metal-only changes. Each is wired from spare
cells that the base already holds (specification, Spare cells), and no cell of the
base is added, removed, resized or moved, fill and decap included. Each revision's
new registers are spare flops that sit on the base's clock leaves and scan chains,
so the chains keep their order and length in all three layouts. A revision's layout
differs from the base's only on the layers of the table below, so the chip's masks
for the other layers serve all three, and the chip chooses a revision by its masks
of those layers.

Each revision is a separate deliverable, with its own full set of the files listed
under Hand-off views in ``build/views/eco1/`` and ``build/views/eco2/``. The outline,
the pins and the supply straps in its LEF are those of the base, so one chip
floorplan, grid and routing serve all three. Revision 1 needs the trigger group's
approval on field data, and revision 2 the approval of the station controller's
owner; both can come after the base's masks are made.

The figures below are release 1.5's (run r26), from each revision's whole sign-off
run with ``--record``: the masks and the counts of cells and nets from its ``frozen``
check against the base's routed DEF, and the slacks from its timing, worst setup at
the slow corner and worst hold at the fast corner. The spare cells used come from
each revision's layout log.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - masks that differ from the base
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal3, Via1 to Via2
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - spare cells used
     - 97: 85 gates, the flop, 6 ``buf_2`` and 5 ``buf_8``
     - 83: 49 gates, 2 flops, 8 ``buf_2``, 24 ``buf_8``
   * - nets rerouted
     - 192
     - 170
   * - setup slack (slow corner) and hold slack (fast corner)
     - +0.387 ns, +0.099 ns
     - +0.387 ns, +0.099 ns

Revision 1 misses the block's goal of Metal1 to Metal3: Metal2 and Metal3 are full at
the flag compare, so its nets also run on Metal4 (specification, Revisions).
