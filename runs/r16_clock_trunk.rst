r16: the designed clk trunk, five attempts
=========================================

Release 1.0 (r15) had its whole ``clk`` tree from the stock tree builder. One trunk
net crossed the middle macro row and was routed round through the bus gap, and the
registers spread over 0.356 ns of insertion delay on sign-off's extraction against the
plan's 0.15 ns (the specification, Scan and clock trees). This record gives the
attempts that led to the designed trunk of the specification, failed ones too. The
stages ran on r15's placement and scan chains (the stitch stage of commit 979c41f),
one stage at a time on 8 threads; the tree stage takes about 25 s and the routed
stages about 14 minutes with the balance rounds.

Figures are read without derates at the slow corner unless the line says "derated";
"branch" figures are the mean arrival of each region, gate or SRAM below the trunk.

First, the extraction
---------------------

The flow's extraction and sign-off's were compared on r15's routed layout, net by net
and path by path (sign-off's parasitics script and log in its run folder, and each
extraction timed alone in OpenSTA). They differ in three things:

- the cuts: the flow's wire estimates set every Via1 to Via4 cut to 2 ohm in the
  database, where sign-off and the technology LEF take 20 ohm;
- the capacitance: sign-off scales the kit's nominal rules by 1.12 at the slow corner
  and 0.88 at the fast one, in the SPEF's capacitance unit; the flow did not;
- the extractor: the layout tool's, against OpenROAD's in sign-off. With the same cuts
  and scale, OpenROAD's extraction of the same DEF gave sign-off's figures to 0.0004 ns
  (setup +0.2511 ns, skew 0.3562 ns), and the layout tool's gave 3.8% more
  capacitance in all, most of it on short nets (7.5% more at the median net).

The flow now takes the cuts from the technology LEF and the scale by corner in every
extraction (route, repair, final, revisions and views). Its remaining difference, as
the specification's table gives it: the clock within 0.015 ns of sign-off's, worst
setup 0.099 ns worse, worst hold at the fast corner 0.003 ns better. The layout
tool's older extraction engines read setup 0.044 ns worse and the clock 0.008 ns
earlier; the default engine was kept, since it errs on the safe side for setup.

On this extraction the project's clock check, now holding 0.15 ns, fails release
1.0's routed tree::

    FAIL clk skew: 0.357 ns against 0.150, insertion 1.667 / 1.797 / 2.025 ns (min / mean / max) at 11235 registers
    FAIL clk SRAM skew: 0.219 ns against 0.150 over 26 SRAM clock pins
    check_clocks: 2 failed

Attempt 1: trunk and regions, gates led by their regions' trees
---------------------------------------------------------------

The trunk of the specification (root, centre, four columns, eight upper taps, three
mouths through the middle row's gaps and three lower taps), with every sink on its
region's tap. The tree builder built the gated branches first, and each gate's clock
pin was then given its branch delay as a lead, to be built as skew in its region.

- The branches measured 0.46 to 0.49 ns for the three small gates, 1.13 ns for
  ``u_framer``'s, 1.17 ns for ``u_overlap``'s and 1.45 ns for ``u_median``'s
  (2,048 registers), against region trees of about 0.8 to 1.0 ns below their taps.
  A region can't lead a sink by more than its own depth: the median network's
  registers came 0.35 to 0.55 ns after the rest. Registers spread over 1.47 to
  2.81 ns with the gates on the taps unled, and 1.47 to 2.10 ns with the leads.
- The regions themselves spread from 1.49 to 1.96 ns: one region's tree built its
  SRAM's 0.4 ns lead by delaying its registers.
- Positive latencies on the early regions' sinks were not built as skew, and the
  layout tool's own tree repair changed no cell (0 clock cells changed, 0.95 ns of
  skew standing).

Attempt 2: long gates and the SRAMs on taps of their own, pads at placement
---------------------------------------------------------------------------

The three long gates and every SRAM left their regions and got taps of their own,
fed from the trunk, and pad buffers ahead of the early branches' taps brought them to
the latest.

- Fed from the root's net, the taps made it a star over the die, and every branch came
  1.1 ns later (all branches 2.5 to 2.7 ns).
- Fed from the centre's net or the nearest column's, with the SRAMs back in their
  regions, the one region that delays its registers for its SRAM's lead set the
  latest (1.96 ns) and the insertion rose to 2.17 ns after pads.
- With the SRAMs on their own taps too, the branches met within 0.093 ns on estimated
  wires (derated). Routed on the same placement, the registers spread over 0.212 ns
  at the slow corner (0.118 ns at the fast one): the estimates' wire values don't
  follow the trunk's own rule and layers.

Attempt 3: balance on the routed wires
--------------------------------------

The repair stage measures every branch on the routed wires, with the extraction
above, and adds pads or steps a tap's size, then reroutes what moved, up to three
rounds.

- Against each round's latest branch, the rounds chased an overshoot: 0.258, 0.149,
  0.244 and 0.275 ns (derated, SRAMs counted at their lead).
- Against the first round's latest, with a pad only where 0.7 of one is missing and a
  pad taken off where one went past: 0.258, 0.195, 0.235 and 0.141 ns. But the SRAM
  taps stood at the macros' clock pins, where the placement pins the read data flops,
  and pushed them away: the frame buffer's read of bit 31 crossed nine buffers to its
  flop and missed setup by 0.35 ns at one endpoint.

Attempt 4: SRAM taps off the pin edge
-------------------------------------

Each SRAM's tap stands 40 um off the macro's pin edge, beyond the read data flops.
Routed and repaired, on the flow's extraction::

    PASS clk skew: 0.115 ns against 0.150, insertion 1.998 / 2.049 / 2.113 ns (min / mean / max) at 11235 registers
    PASS hclk skew: 0.070 ns against 0.150, insertion 0.925 / 0.963 / 0.995 ns (min / mean / max) at 220 registers
    PASS clk SRAM lead: 0.401 ns ahead of the register mean against 0.400 +- 0.075, insertion 1.592 / 1.648 / 1.673 ns (min / mean / max)
    PASS clk SRAM skew: 0.081 ns against 0.150 over 26 SRAM clock pins
    PASS leaf room: 123 leaves in u_flagger, u_regs, widest 6 sinks, at least 2 free of 8

The flow read setup +0.43 ns and hold +0.10 ns at the repair stage. A clean build of
this commit (ba9b30c) gave the same DEFs after the tree and after routing, byte for
byte, but was stopped before its sign-off runs, since the review below changed the
tree again.

Attempt 5: the review's fixes
-----------------------------

The specification's clock plan was then reviewed (the design review, Review of the clk
trunk). Two of its findings changed the tree:

- The lower band's SRAM taps had hung on the columns, 1.0 to 1.8 mm from them through
  the gaps. They now hang on a feed buffer beside each gap's mouth, on the mouth's own
  column (T1).
- With the feeds, the routed balance rounds went 0.244, 0.272, 0.188 and 0.224 ns:
  one size step of a region's tap moved its branch by 0.158 ns, more than a pad, and
  the rounds toggled it. A region's tap now keeps its size, and what is less than a
  pad is mended by the last pad's size. The rounds then went 0.180, 0.128, 0.134,
  0.128 and 0.134 ns (derated, SRAMs at their lead), and the repair stage read setup
  +0.48 ns and hold +0.10 ns.

Routed and repaired, on the flow's extraction::

    PASS clk skew: 0.125 ns against 0.150, insertion 1.814 / 1.858 / 1.939 ns (min / mean / max) at 11235 registers
    PASS hclk skew: 0.069 ns against 0.150, insertion 0.927 / 0.964 / 0.996 ns (min / mean / max) at 220 registers
    PASS clk SRAM lead: 0.389 ns ahead of the register mean against 0.400 +- 0.075, insertion 1.448 / 1.470 / 1.506 ns (min / mean / max)
    PASS clk SRAM skew: 0.058 ns against 0.150 over 26 SRAM clock pins
    PASS leaf room: 123 leaves in u_flagger, u_regs, widest 6 sinks, at least 2 free of 8

At the fast corner the same layout spreads over 0.091 ns (0.823 to 0.913 ns) and the
SRAM pins lead by 0.176 ns. The trunk has 120 pads (102 ``buf_2``, 17 ``buf_1``, one
``buf_8``). The mean insertion fell from 2.05 to 1.86 ns, since the columns no longer
carry the lower band's SRAMs. This is the tree of the specification; release 1.1 (r17)
is built with it from a clean checkout, and its DEFs equal this run's.

.. image:: img/r16_trunk_before.png

Release 1.0's upper tree levels (``clknet_0`` to ``clknet_4`` nets) over the macros:
they run across the whole upper band, and the branch to ``clkbuf_4_5_0_clk`` goes
round the middle row through the bus gap.

.. image:: img/r16_trunk_after.png

The designed trunk (attempt 5, the release's): the root's staircase from the west pin
to the centre, the column nets along the band's middle line, the mouths and feeds
through the bus gap and the two channels of the middle row, the pads, and the taps of
the gates and SRAMs. The region trees below the taps are not drawn.
