First placement
===============

These runs took the RTL through synthesis, floorplan, scan insertion and
placement for the first time. Each was timed at the slow corner (SS, 0.63 V,
100 C) with scan flops, the RTL's clock gates, 5% OCV, 10% on the memories and
21 ps of setup uncertainty, on ideal clocks and placement wire estimates. The
memory delays come from a typical-only view, so every slack here is an
estimate. No run went past detailed placement.

First synthesis
---------------

The first synthesis of the four-lane RTL gave 138,033 cells, 25,999 of them
registers, and 19,888 um2 of standard cells. The plan expected about 86,000
cells. Most of its 28,000 inverters sit right behind a flop (11,474 of
16,407 in the later two-lane netlist), because the scan-capable flop
``DFFHQN`` has an inverted output only and synthesis keeps each register's
polarity.

=============================  ========  ==========
Unit                           Cells     Area (um2)
=============================  ========  ==========
luma lanes (4)                 47,432    6,225
chroma lanes (2)               23,716    3,113
line buffer (own logic)        33,958    5,507
window                         17,947    3,073
configuration                  4,939     810
classifier                     2,779     432
frame control                  1,551     234
dither                         1,461     216
output stage                   987       112
input stage and reset          76        22
top level                      2,935     131
clock gates, memory wrappers   252       33,740
total                          138,033   53,613
=============================  ========  ==========

The RTL then moved to two luma lanes. The last run below is of that netlist:
89,857 cells, 21,709 of them registers, 10.2% SLVT.

Lane count
----------

The sizing rule keeps four luma lanes unless the placed count at two lanes
lies nearer 80,000. The four-lane build placed at about 139,000 cells, taps
included, before the clock tree and hold repair. The two-lane estimate from
the four-lane synthesis of 120,753 cells, less two luma lanes and one chroma
lane of about 10,000 cells each, was about 91,000 synthesized and 103,000
placed.
Two lanes lie nearer 80,000, so ``LUMA_LANES`` was set to 2 and the two-lane
build was placed to confirm it (99,403 placed cells, about 103,500 with tree
and hold cells). The four-lane count is also above the size at which the
sign-off command fits this machine (about 110,000 synthesized cells).

Outline
-------

The planned outline of 391.50 x 195.75 um put the four-lane netlist at 74.6%
utilization after placement, against the target of 63%, and the placer's
routing estimate had its top 1% of bins at 1.117 of capacity. The floorplan
script now sizes the die from the netlist: the synthesized cell area times
1.16 (scan flops, taps and repair, as these runs measured) plus the memories,
over 0.63, at 2:1 on the row grid. The outline must be written in as fixed
numbers at RTL freeze.

================  =====  ================  ===========  ========  ======  ======
Run               Lanes  Die (um)          Utilization  WNS (ps)  TNS     Hold
================  =====  ================  ===========  ========  ======  ======
planned_outline   4      391.50 x 195.75   74.6%        +7.6      0       -7.7
wider_outline     4      426.06 x 213.03   60.9%        +9.7      0       -4.9
sized_outline     2      400.14 x 200.07   63.3%        +7.5      0       -6.4
================  =====  ================  ===========  ========  ======  ======

Placed design
-------------

The two-lane run has 99,403 placed cells and 7,984 taps, 50,655 um2 of cells
and memories, and 9.4% SLVT among the logic cells. Its 16 chains hold 1,356 or 1,357 flops each,
with 48 mm of links. The placed count with the clock tree, repair and hold
cells is estimated at about 103,500, from a trial tree and hold repair on
this database that the flow does not keep:

=================================================  ========
Addition                                           Cells
=================================================  ========
clock tree (stock settings, 21,722 sinks)          about 900
hold cells on 339 scan links and 365 memory pins   2,354
setup repair after the tree (trial slack -22 ps)   about 800
=================================================  ========

The trial tree had 439 ps of insertion and 269 ps of setup skew, against the
specification's 380 ps and 60 ps. The clock-tree step must do better than the
stock settings.

Worst paths
-----------

Every path met at placement. The worst ones are inside the lanes, from the
reciprocal register through the product into the partial sums, and from the
range index into the weight sums::

    u_chroma_lane[0].u_lane.g_tap[9].g_ring.index_6[3] -> .weight_part_7[5]   7.5 ps
    u_luma_lane[0].u_lane.reciprocal_10[1] -> .partial_11[9]                   8.7 ps
    u_luma_lane[0].u_lane.reciprocal_10[1] -> .partial_11[18]                  9.0 ps
    u_chroma_lane[0].u_lane.reciprocal_11[1] -> .partial_12[13]               10.4 ps
    u_luma_lane[1].u_lane.reciprocal_12[3] -> .result[11]                     11.1 ps
    u_linebuf.u_classify.t2_s7[0] -> .count3_s8[2]                            11.4 ps

A reciprocal bit fans out to 23 loads and its path runs through six full
adders, so the lane stages have no room for the tree's skew. Hold misses of up
to 6.4 ps at the fast corner, on input ports and memory inputs, are left to
the repair after the tree.

Checks
------

The floorplan check, the early sign-off and the equivalence check were run on
the two-lane layout:

* ``make check-floorplan``: all 15 checks passed, and the copy with one memory
  turned by 90 degrees failed, as it must.
* ``make early``: lock, placement (taps), exceptions, constrained and sdc
  passed; the verdict was ``SIGNOFF PARTIAL``. It takes about 8 minutes.
* ``make equivalence``: the placed netlist was proved equal to the RTL with
  ``scan_en`` held at 0, in about 2 minutes.

Synthesis, floorplan and placement take under 3 minutes together at 8 threads.

Not run
-------

Clock tree, routing, extraction and every sign-off check after placement were
not run, so there is no DRC count and the overflow column gives the placer's
density overflow. Hold at the fast corner and skew are from the trial tree
only. The fast-corner RVT views of ``XOR2`` and ``XNOR2`` lack one arc that the
slow views have (STA-1122), so that arc is not timed at the fast corner.
