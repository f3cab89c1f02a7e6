8K120 top, first placement
==========================

These runs took the 8K120 top, ``dbf8k_top``, through synthesis, floorplan,
scan swap and placement with the six lane blocks as hardened cells, read from
the lane block's LEF and Liberty views as they stood during the runs (outline
54 x 45.9 um). Timing is at SS with scan flops, the RTL's clock gates, 5% OCV,
10% on the memories and 21 ps of setup uncertainty, on ideal clocks and
placement wire estimates. The memory delays come from a typical-only view and
the lane delays from a view of a block that was still changing, so every
slack here is an estimate. No run went past detailed placement, and the scan
chains are not stitched yet.

Cell counts
-----------

The top was synthesized twice: once with the lane as RTL, to count every
level, and once with the lane as a black box read from its views. The top's
own logic came out the same both times within 0.3%.

===============================  ========  ==========
Unit                             Cells     Area (um2)
===============================  ========  ==========
line buffer (own logic)          20,900    3,791
window                           7,050     1,929
classifier                       2,031     312
configuration                    5,426     875
frame control                    1,749     258
dither                           1,461     216
output stage                     1,001     114
input stage and reset            177       51
top level and clock gates        811       69
memories and their wrappers      235       33,740
top, own logic and memories      40,841    41,355
one lane (as RTL)                10,638    1,515
all levels, lane as RTL          104,780   50,464
===============================  ========  ==========

The top's own standard cells are about 40,600 against the plan's 60,000, and
the six lanes add 63,800 when synthesized flat. Each level lies well under
the 110,000 cells at which the sign-off command fits this machine.

Outline
-------

The floorplan script sizes the die from the netlists. The top's standard
cells (7,644 um2) and six lanes of 1,515 um2 each grow by 16% for scan flops,
taps and repair, as on the 8K60 part, to 19,410 um2. With the memories'
34,218 um2 the total is 53,627 um2, which needs 85,122 um2 at 63%. At 2:1 on
the row grid of 0.27 um that is 765 rows, so the die is 413.10 x 206.55 um.
The outline follows the netlist until RTL freeze.

The luma and chroma memories keep the 8K60 columns: 0 to 161 um and
332.6 um to the east edge. The central region between them is 171.6 um wide
and the band between the memory rows is 38.55 um high. Two lane blocks side
by side in each half do not fit beside the window (3 x 54 um of blocks in
171.6 um), so the four luma blocks stand in one column against the luma
memories, two flush with the south edge and two with the north edge, 2 um
apart. This leaves an 18.95 um channel at the band between the two pairs. The
chroma blocks stand in a second column against the dither memory, one flush
with each edge, clear of the band. The window region between the columns is
42.9 um wide.

Timing
------

The first full run missed setup after legalization, although repair had met
it on the global placement. The worst paths ran from the line buffer's phase
registers to the crossbar channel registers between the luma memories,
where the last gates of the select logic drive the long wires into the
channel:

.. code-block:: text

   u_linebuf.stage_phase[0]$_DFF_P_ -> u_linebuf.luma_channel_port[3]$_DFF_P_
     u_linebuf._28832_/Y (AO32x1_ASAP7_75t_R)    slew 169.3   delay 108.5
     u_linebuf._28833_/Y (AO221x1_ASAP7_75t_R)   slew 197.4   delay 155.3
     -21.4   slack (VIOLATED)

Detailed placement now repairs setup once more on the legal placement and
legalizes again.

===================================  ================  ================
Figure at placement (func, SS)       Before            After
===================================  ================  ================
worst setup                          -21.4 ps          +0.3 ps
total negative setup                 -26.7 ps          0
worst hold at FF                     -3.7 ps           +0.2 ps
===================================  ================  ================

The second column is the run on the later lane views. The worst setup path
now lies inside the classifier (``t2_s7`` to ``count2_s8``, 16 gates with no
long wire), whose RTL is shared with the 8K60 part. Hold is met on ideal
clocks only, and the worst hold paths run into the dither memory, which
needs 50 ps at its data pins.

The paths across the lane boundary have room at SS:

=====================================================  ==============
Path                                                   Worst setup
=====================================================  ==============
window registers to the lane taps and centre copies    +26.4 ps
class register, table select, lane ``centre_table``    +87.2 ps
lane ``result`` to the output registers                +60.9 ps
stream input to the input registers                    +68.0 ps
output registers to ``m_axis_*``                       +69.6 ps
=====================================================  ==============

In the shift mode every setup slack is above 9.2 ns and the hold figures
equal those of the functional mode.

Register copies
---------------

Each lane's centre sample enters on four ports, which the RTL ties to one
window register. Counted through the block's edge that register drives 34
sinks (9 behind ``taps[4]``, 8 behind each centre copy, and the next window
register). The register copy stage gives each of the three centre copy ports
of every lane its own copy beside the block, 180 copies in all. After
placement no register drives more than 31 sinks, and the clone list holds
547 copies with their sources.

Congestion
----------

A global route of the placed layout without a clock tree used 17.6% of the
routing resources and left 6 tracks of overflow on 3 edges. The tightest
place, at 119% of what the detailed router can fill, is at the south end of
the second luma memory channel (109.4, 67.3 um).

What was not checked
--------------------

The chains are not stitched, so the lane blocks' own scan segments are not
on the top's chains. The input registers were placed about 220 um from the
west pins, in the central region. Their paths meet setup with 68 ps to spare,
but the 8K60 part keeps them at the pins, and this is not yet enforced. No
clock tree was built, so insertion, skew and the lane clock pins' early
arrival are unchecked.
