r02: north pins without room
============================

With the rows of r01's fix the core still came out 2,688 um wide (56.5%), because
the top row's least width counted the 80 um bus gap of the middle row. The pin stage
then stopped: its constraint for the north edge had 103 pins and only 42 slots (the
layout tool's messages are in tools/README.rst, Log excerpts).

The 103 north pins (AHB-Lite, interrupt, scan, hclk, hresetn) were held to the part
of the channel between the two FFTs' top macros outside their halos, about 40 um,
with a pin on every second Metal2 track.

Fix, for r03: the top row keeps a channel of at least 40 um between macro bodies
(its own least gap), the pins may stand over the halos, since the macros' sides
there carry no pins, and they take every track of Metal2 and Metal4 (166 places).
