8K120 top, first route
======================

These runs took the 8K120 top, ``dbf8k_top``, from its placed layout through
scan stitching, the spare-cell pool, the clock tree, global and detailed
routing, the routed timing ECO, fill and GDS, and then through the whole
sign-off in both modes. The lane block was read from its views as they stood
during the runs (outline 54 x 45.9 um, its own clock insertion 115 ps at SS,
89 ps at TT and 74 ps at FF at the slew that the top delivers). The memory
delays come from a typical-only view, so every slack here is an estimate.

Three layouts were routed. The first two were built from the RTL with the
shared line buffer, and the third from the RTL with the 8K120 part's own line
buffer, which replaced it during these runs. The flow did not change between
the second and the third. The outline follows the netlists until RTL freeze,
so the die was 412.56 x 206.28 um (764 rows) for the first two and is
413.64 x 206.82 um (766 rows) for the third, against 413.10 x 206.55 um at
the first placement. The flow from floorplan to GDS takes about five minutes
at six threads (times of the second layout).

======================  ========  ==================  ========
Stage                   Time (s)  Stage               Time (s)
======================  ========  ==================  ========
floorplan to scan swap  9         clock tree          45
global placement        20        global route        44
register copies         2         detailed route      46
scan stitching          3         route ECO           27
repair                  15        fill                9
detailed placement      19        GDS merge           25
======================  ========  ==================  ========

Lane blocks on the grid
-----------------------

A lane block's M4 pins lie on the block's own 0.048 um tracks and its rows on
0.27 um, so its origin must lie on a 2.16 um grid in y, and on the 0.054 um
sites in x. The first placement put the blocks where ``place_macro`` snapped
them, on the M4 tracks but off the rows and sites. The floorplan now searches
each origin on both grids and also puts the block's M5 scan pins on the top's
M5 tracks, which a mirrored block moves by half a track. The floorplan check
holds every origin and pin to the grids and fails a block moved up one row.

==================  =========================  =========================
Blocks              First placement (x, y um)  Third layout (x, y um)
==================  =========================  =========================
luma, south pair    163.008, 0 and 47.904      163.296, 2.16 and 49.68
luma, north pair    163.008, 112.752, 160.608  163.296, 112.32 and 159.84
chroma              259.896, 0 and 160.608     260.280, 2.16 and 159.84
==================  =========================  =========================

The south blocks stand one grid step above the die edge, because each block
has its scan and scan enable pins on M5 at its south edge. Flush with the
edge, those pins could be reached only by a via from M6 onto a pin 84 nm
long. The blocks of a pair stand
1.62 um apart, inside their halos, so the gap holds no rows. The channel
between the luma pairs is 16.7 um high and the window region 43.0 um wide.

Scan
----

The stitching reads each lane chain's length from the block's netlist, by
tracing from ``scan_in[k]`` through buffers, inverters and scan inputs to
``scan_out[k]``: 742 flops in each at these views. In the third layout the
18,351 top flops and the 12 lane segments fill 16 chains of 1,703 and 1,704
flops, from south to north in the order of the ``scan_in`` pins. A segment
that does not fit waits for the next chain, so chains 5 and 6, and chains 1
and 15, each take one segment of the same block. In the first stitch a lane
segment ended chain 8, and its path from the block to ``scan_out[8]`` missed
the functional output budget by 70 ps at SS. Every chain now starts and
ends at a top flop.

The floorplan check follows every chain from its pin and counts each lane
segment by its flops. It fails a chain cut at one flop's scan input.

Clock tree
----------

The trunk runs from the pin up the channel beside the corner memory and along
the band to the root at the die centre, 268 um with three buffers on M6 and
M7. Every gate stays on the tree. The tree builder balances each memory gate
and lane gate as a gated branch and counts the lane block's insertion from its
timing view, so each lane pin arrives about 115 ps before the top's registers.

Three trials decided the tree, each with the placed estimate at SS:

* A single trunk net of 300 um read 254 ps of slew. A buffer every 150 um
  fixed it.
* A root midway between the block columns, with a trunk buffer every
  100 um, left the registers at 354 ps on average. At the die centre, with a
  buffer every 150 um, both edges have the same reach, and the average fell
  to 341 ps.
* Taking the memory gates off the tree and hanging each one afterwards on
  a tree net chosen by its arrival brought the memories within 13 ps of the
  register mean, but the long wires to them made the latest register 9 ps
  later than on the plain tree (378 against 369 ps). With a buffer of its own
  for each gate, the memories came up to 56 ps off. On the tree, with a
  four-times gate in place of ``ICGx1``, which took 124 ps into the memory's
  clock pin, the memories came within the registers' spread.

The routed tree, from the clock report of the route ECO:

===========================  ============  ============  ============
Sinks (arrival at SS, ps)    First route   Second        Third
===========================  ============  ============  ============
top registers                342 to 392    348 to 378    332 to 364
memory clock pins            361 to 389    342 to 379    333 to 369
lane pins                    228 to 233    245 to 254    227 to 238
lane flops, pin plus block   343 to 349    360 to 370    343 to 353
insertion, all sinks         342 to 392    342 to 379    332 to 369
skew, all sinks              49.5          36.9          36.6
skew at FF                   36.4          32.6          28.8
===========================  ============  ============  ============

The first route hung the memory gates on tree nets as described above. Its
latest registers were frame control copies on a tree net that carried four
memory gates.

Routing and congestion
----------------------

Global routing of the third layout used 18.8% of the resources, with no
overflow and 90 tracks into the share kept free for the detailed router (1
track on the second layout). Over the lane blocks only M6 and M7 are open,
since the blocks' obstructions cover M1 to M5.

=====  =====  =====  =====
Layer  Usage  Layer  Usage
=====  =====  =====  =====
M2     20.4%  M5     11.6%
M3     24.7%  M6     23.2%
M4     27.2%  M7     12.8%
=====  =====  =====  =====

Detailed routing found 7,368 violations in its first pass and none in its
last. The route ECO found nothing to repair.

Timing
------

Worst paths of the third layout with extracted parasitics, launch and
capture clock arrivals included (ps):

================================================  =======  ========  =========
Path (func)                                       Launch   Capture   Slack
================================================  =======  ========  =========
classifier ``luma_s6`` to ``steps_s7``, setup SS  379.4    327.5     +21.1
window register to lane ``taps``, setup SS        377.3    213.8     +38.5
class register copy to ``centre_table``, SS       371.4    220.2     +73.9
lane ``result`` to output register, setup SS      254.3    319.3     +70.0
``luma_word`` to ``luma_channel_port`` SI, FF     219.4    249.3     +8.5
window register to lane ``taps``, hold FF                            +35.8
lane ``result`` to output register, hold FF                          +84.0
================================================  =======  ========  =========

A lane's capture and launch clock is the arrival at its pin, and the block's
view adds its own insertion inside. The worst setup path lies inside the
classifier, as at placement. Its launch register sits behind the
classifier's gate, which the tree builder placed three buffers below the
root to balance it, and is clocked 52 ps after the register that captures.
On the second layout the same pattern (``t2_s7`` to ``count2_s8``) had
+13.5 ps with 54 ps between the two clocks.

.. code-block:: text

   379.4 ^ u_linebuf.u_classify.luma_s6[0]$_DFF_P_/CLK
   463.7 v u_linebuf.u_classify.luma_s6[0]$_DFF_P_/QN
  1005.0 ^ u_linebuf.u_classify.steps_s7[19]$_DFF_P_/D
  1036.5 ^ u_linebuf.u_classify.steps_s7[19]$_DFF_P_/CLK
    21.1   slack (MET)

Sign-off
--------

The whole sign-off ran twice in both modes, with the bench, gate
simulation, coverage and mutants of ``tb/dbf8k_tb.sv``.

The first whole run, on the second layout, said SIGNOFF FAIL with 26 checks
passed. Two of its failing items were the flow's. An earlier build of that
layout, whose trunk buffers and trunk nets shared names, had stopped
``rtl``, ``structure``, ``crossings`` and ``equiv`` at reading the netlist and
lost those nets' parasitics; the buffers now take their own names. Then
``equiv`` and ``rtl`` failed on the lane blocks' scan inputs:

.. code-block:: text

   fail macros: 12 of 5847 macro inputs differ from the synthesised netlist:
        u_luma_lane[3].u_lane/scan_in[0], u_luma_lane[3].u_lane/scan_in[1], ...

The RTL ties them low and the layout joins them to the chains. The sign-off
configuration now holds them low for the comparison, as it holds
``scan_en``, and ``equiv`` passed on that setting.

The second whole run, on the third layout, recorded its figures in
``runs/signoff.csv``. Its failing items:

.. code-block:: text

   FAIL  rtl     6 of 7 items passed
         fail random: 180 differences from the RTL in 64 random runs of 20000
         cycles: u_luma_lane[3].u_lane/centre_copies[0] in cycle 0, ...
         note: not a full proof: 4 of 60961 compare points rest on 20000 random
         cycles (u_linebuf.early_address[1], ...)
   FAIL  levels  0 of 1 items passed
         fail dbf_lane_block: build/signoff/dbf_lane_block.full3/report.json
         says FAIL
   SIGNOFF FAIL dbf8k_top (not signed off): 27 passed; failed: rtl, levels

* ``rtl``. Four registers of the new line buffer (``early_address``) stay
  undecided, so the check falls back on random runs, and these find the lane
  blocks' centre copy ports differing in cycle 0. Each centre copy port is
  driven by a copy of the window's centre register, which the flow makes so
  that no register drives more than 32 sinks through the block's edge. A copy
  starts from its own random state, and after the first edge it equals its
  source. The miss needs the ``early_address`` registers proved, or the
  copies started with their sources. It was not settled in these runs.
* ``levels``. The lane block's latest whole run says FAIL, on its own
  ``record`` item, so the top's check fails for that reason alone. It needs a
  passing whole run of the lane block on the same GDS and RTL.

=====================  =============  ==============  ===========
Figure                 Sign-off       Flow            Target
=====================  =============  ==============  ===========
setup, SS              +25.1 ps       +21.1 ps        0
hold, FF               +0.4 ps        +8.5 ps         0
shift setup, SS        +6,660 ps                      0
clock latency, SS      352 ps         369 ps (max)    380 ps
clock skew             39.1 ps        36.6 ps         60 ps
port skew              15.3 ps                        30 ps
clock pin slew, TT     44.6 ps                        60 ps
IR drop, VSS / VDD     1.48% / 0.98%                  2.0% share
power, workload        94.5 mW
utilisation            70.1%          65.0% by rule   63 +- 5%
DRC                    0              0 router        0
coverage, lines        99.4%
mutants caught         96.7%
=====================  =============  ==============  ===========

The sign-off's clock figures count the top's registers only, by their mean
arrival. The flow's clock report also counts the memories and each lane's
flops (pin arrival plus the block's insertion from its view), and gives the
latest arrival. The sign-off's utilisation counts the lane blocks by their
outlines, the outline rule by their cells.

Before and after
----------------

The first column is the first routed pass, with the memory gates hung after
the tree, the second the layout of the first whole run, and the third that
of the second whole run, on the new line buffer.

================================  ============  ============  ============
Figure (routed, flow)             First route   Second        Third
================================  ============  ============  ============
setup, SS                         +21.7 ps      +13.5 ps      +21.1 ps
hold, FF                          +5.6 ps       +9.3 ps       +8.5 ps
insertion, all sinks, SS          342 to 392    342 to 379    332 to 369
skew, all sinks, SS               49.5 ps       36.9 ps       36.6 ps
memory clock pins, SS             361 to 389    342 to 379    333 to 369
global route overflow             0             0             0
router violations                 0             0             0
sign-off hold, FF                               +2.4 ps       +0.4 ps
sign-off setup, SS                              +16.8 ps      +25.1 ps
================================  ============  ============  ============

What the misses need
--------------------

* Hold at FF reads +0.4 ps at sign-off against +8.5 ps in the flow, on a
  scan link from a register behind the line buffer's advance gate to one
  behind its channel gate (launch 225.9 ps, capture 263.0 ps). The first
  whole run's worst hold ran from ``scan_in[1]`` into its chain, where the
  port budget counts from the mean register arrival. The route ECO should
  repair hold with about 10 ps of margin, and time the scan inputs 10 ps
  early while it repairs, as the 8K60 part's does.
* The insertion has 11 ps of room below 380 ps, although the block's own
  tree takes 115 ps at SS against its budget of 105 ps. Either the block's
  tree must come back to its budget, or the top's tree needs fewer levels
  (six or seven below the root now): a root level on M7 that drives one
  buffer a quadrant, or the branch gates copied into the quadrants, whose
  branches span the die from the root.
* ``rtl`` and ``levels`` as given above.

What was not checked
--------------------

The project's flat timing, flat clock report, summed IR drop, four-state and
scan shift runs of both levels were not run on these layouts, so the lane
flops' arrivals above are the pin arrival plus the insertion from the block's
view, not a trace through the block's tree. The spare cell nearest the dither
memory legalized 47 um from its anchor, in the narrow column between the
north chroma block and the memory, and the pool was not checked further. The
route summary that CI reads is printed but not yet held to zero violations
and positive slack by a script.

Freeze outline and hold margin
------------------------------

At RTL freeze the outline was fixed in ``flow/dbf8k_top/floorplan.tcl`` at
419.04 x 209.52 um (776 rows, 7,760 sites), from the 55,623 um2 of cells and
memories of the third layout at 63%. The height is 97 steps of the 2.16 um
lane block grid. The floorplan no longer reads the netlists for its size, and
the floorplan check holds the die and core to these numbers. It fails the
die of the third layout.

The route ECO now repairs hold to 14 ps with the scan inputs timed 10 ps
early. The sign-off's extraction had put the advance and channel branches of
the line buffer 7 to 8 ps further apart at FF than the flow's, so a scan link
with +8.5 ps in the flow read +0.4 ps at sign-off. The ECO inserted 2,928 hold
buffers.

Two spare clusters of the third layout had anchors past the north edge and
legalized 47 um away. Anchors now keep 3 um from the die edges as well as the
macros, and also step out diagonally. The halo that cuts the rows is now
1.2 um wide and 2.2 um high, so that no cell stands in the slivers between
the lane blocks and the die edges or in the column beside the dither memory,
where no cluster fits. A tile without a clear place gets no cluster.

=================================  ================  ================
Figure                             Third layout      Frozen outline
=================================  ================  ================
die (um)                           413.64 x 206.82   419.04 x 209.52
utilization by the outline rule    65.0%             63.6%
setup SS, flow / sign-off          +21.1 / +25.1     +9.5 / +15.3
hold FF, flow / sign-off           +8.5 / +0.4       +15.0 / +15.7
sign-off hold FF, shift            +0.4              +15.7
insertion, all sinks, SS           332 to 369        323 to 365
skew, all sinks, SS                36.6 ps           42.1 ps
sign-off latency / skew            352 / 39.1 ps     345 / 46.9 ps
spares legalized from anchors      47.4 um           4.3 um
farthest cell from a cluster       28.2 um           32.1 um
unused spare area                  2.29%             2.32%
router violations                  0                 0
overflow (tracks into reserve)     0 (90)            0 (16)
=================================  ================  ================

The sign-off figures come from ``--only slack,clocks,electrical,placement,routing``
and not from a whole run. The spare figures come from
``make dbf8k-spare-report``, which fails on two counts:

.. code-block:: text

   FAIL  every cell within 30 um of a cluster (farthest 32.1 um, clkbuf_leaf_29_clock_centre)
   FAIL  unused spare area 246.5 um2 in 115 clusters, 2.32% of 10609 um2 in 57012 cells (target 1.0% to 2.0%)

The pool holds 115 clusters against the top's own 10,609 um2 of cells.
Counted over the cells of both levels with the lanes' own pools, it would be
1.7%. It needs fewer clusters with the same reach, and the leaf buffer needs
a cluster within 30 um, so the pool is not settled. The lane's own pool
passes (1.11%, farthest cell 14.8 um). Setup at SS fell from +21.1 to
+9.5 ps in the flow, with the worst path now from ``u_config.dither_strength``
to ``u_output.m_axis_tdata``. The cause was not analysed in this run.
