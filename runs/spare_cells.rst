Spare cells and decoupling fill
===============================

Release 1.1 had no spare cells, so no change could be made to it in metal
alone, and its free sites held plain fillers. The flow now inserts a pool of
spare cells after placement and repair, ahead of the clock tree, and fills
free sites with the kit's decoupling cells ahead of plain fillers. The RTL,
the outline, the pins and the grid are those of release 1.1.

Two layouts were built. The first pool (commit a0b3c0e) anchored each
cluster at the cell nearest its tile's centre and passed the whole sign-off,
but its stage spread failed the project's report. The final pool (commit
86ed8e2) anchors clusters in sparse places and repairs setup with margin at
global route, and is the layout that release 1.2 signs off
(runs/release_1_2.rst). Both were built on the databases of release 1.1 up to
repair, which the stage hashes left unchanged.

Pool
----

``flow/dbf_top/spares.tcl`` cuts the core into tiles of about 34 um and gives
each tile with cells one cluster. Its anchor is the cell, within 6 um of the
weighted centre of the tile's cells and at least 3 um from a memory, whose
6 um square holds the fewest cells. A tile whose cells lie more than 22 um
from that anchor is cut in four, and a tile heavier than 3,500 in two. Cells
of the input, configuration, frame control, status, output, lane and window
logic, and every cell within 40 um of the west or east edge, weigh 3, the
others 1. The rule gave 126 clusters (doc/spare_cells.png).

Each cluster holds 17 spares and the tie-low cell that holds their inputs.

==================  ======  =========================================
Spare               Count   Cell
==================  ======  =========================================
flop                2       ``SDFHx1_ASAP7_75t_R``, the design's own
inverter            2 + 1   ``INVx2``, ``INVx4``
buffer              1 + 1   ``BUFx2``, ``BUFx4``
two-input gates     5       ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
                            ``OR2x2``, ``XOR2x1``
complex gates       3       ``AOI22x1``, ``OAI22x1``, ``AO21x1``
tie cells           2       ``TIEHIx1``, ``TIELOx1``
==================  ======  =========================================

The spares are RVT, as most of the logic is, because a spare leaks for the
life of the part. The spare gates and the tie nets are ``dont_touch``, so no
repair, resizing, buffering or hold fixing reaches them. The flops stay free,
because the tree builder stops on a sink that it may not touch; nothing but
the tie cell and the clock reaches them, so no repair does either. Every spare
is ``FIRM`` once legalized, and the spare flops hang on the ungated clock net
ahead of the tree, so the tree builder balances them with the registers.

The first rule used a radius of 26 um and gave 83 clusters of 27 spares
(1.61% of the cell area). At the tree and repair stages, buffers landed in
places that were empty at placement, and ``make spare-report`` failed on the
routed layout:

::

    FAIL  every cell within 30 um of a cluster (farthest 33.7 um, rebuffer3912)

With a radius of 22 um and one of each gate the pool passes with margin. On
the final layout:

::

    PASS  every planned spare is in the layout (0 missing )
    PASS  every spare keeps its cell
    PASS  every spare within 6.0 um of its cluster anchor
    PASS  every spare input on its cluster's tie cell
    PASS  every spare output open and every tie net inside its cluster
    PASS  every spare flop clocked from core_clk through buffers only
    PASS  every cell within 30 um of a cluster (farthest 24.6 um, clkbuf_0_u_linebuf_g_chroma_macro_3__u_sram__005_)
    PASS  spare area 270.1 um2, 1.76% of 15362 um2 of cells (target 1.0% to 2.0%)

``make test-spare-report`` saw the report fail on a spare moved by 20 um, on a
spare output wired to ``m_axis_tvalid`` and on a missing spare flop.

Placement and tree
------------------

Each pool was built from repair through routing in one run of about four
minutes, and its figures at placement and on the placed tree are set here
against the build of release 1.1 beside those after routing. Slack is the
flow's, in ps, with ideal clocks at placement and propagated clocks from the
tree on. Power is
``make workload-power LAYOUT=tree``, on placement parasitics. The last rows
are the sign-off's, on the final layout of each build.

=====================================  ==============  ==============  ==============
Figure                                 release 1.1     first pool      final pool
=====================================  ==============  ==============  ==============
clusters, share of the cell area       none            128, 1.80%      126, 1.76%
placed, setup at SS / hold at FF       +9.8 / -6.3     +10.5 / -6.4    +10.5 / -6.4
tree, setup at SS / hold at FF         -12.4 / +10.0   -17.5 / +10.0   -40.0 / +2.4
tree, insertion at SS                  322.1-339.4     314.6-338.2     331.2-349.9
tree, skew at SS / FF                  17.3 / 23.8     23.6 / 25.5     18.6 / 22.8
tree, hold buffers                     2,634           not kept        2,861
tree, workload power, mW               87.38           88.65           88.88
global route, setup SS / hold FF       +20.0 / +10.1   +3.6 / +10.0    +14.8 / +10.0
global route, overflow                 0               0               0
tracks into the routing reserve        3               1               1
routed ECO, setup SS / hold FF         +24.5 / +8.7    +7.8 / +6.6     +26.7 / +8.7
sign-off, setup SS / hold FF           +35.9 / +8.7    +13.7 / +7.7    see release
stage spread at SS, limit 106.3        51.7            107.6, FAIL     93.1
=====================================  ==============  ==============  ==============

The pool costs about 1.5 mW at the tree stage: the 252 spare flops take their
clock pins' power, and the tree gained the sinks to reach them.

The first pool's anchors stood in the densest lane logic, whose index, weight
and partial-sum paths set the worst setup slack, and the legalizer moved lane
cells around them. Every lane stage lost 15 to 30 ps, and the stage balance
report failed on the sign-off parasitics:

::

    FAIL  spread 107.6 ps, stage 11 (695.3) to stage 5 (587.7), limit 106.3 ps (15% of 709 ps)

The fastest stage holds short configuration and window paths that no repair
slows, so the spread had to come from the slow stages. The final pool takes
the sparsest place within 6 um of each tile's centre, and global-route repair
keeps 15 ps of setup margin. On the tree the final pool reads worse, because
its repair comes at global route, and after routing its setup slack is
2 ps above release 1.1's. The stage spread on the sign-off parasitics of the
final layout is 93.1 ps.

Decoupling fill
---------------

``flow/dbf_top/final.tcl`` now fills every row gap with ``DECAPx10`` down to
``DECAPx1`` first, the largest that fit, and with ``FILLER`` and
``FILLERxp5`` only where no decoupling cell fits, each in the threshold
flavour of its neighbours. The router's checker found no violation on the
first filled layout (``detailed_route -check_only``), and the sign-off's
``drc``, ``lvs`` and ``routing`` checks passed on both layouts. The
sign-off's DRC judges no marker of the 14 rules that stock blocks also break;
their count rose from 125,784 at release 1.1 to 127,395 on the first pool,
on 173 of 861 windows.

The kit's decoupling cells have no Liberty view, so their capacitance is not
stated and their leakage is not in the power figures. Their area by region:

=================================  ============  ============  ============
Region                             decap cells   decap um2     filler um2
=================================  ============  ============  ============
luma field, x below 161 um         27,790        6,714.9       235.6
central, 161 to 328.28 um          84,593        21,069.8      728.3
chroma field, above 328.28 um      12,255        2,757.0       127.3
total                              124,638       30,541.7      1,091.2
=================================  ============  ============  ============

Decoupling cells take 96.5% of the free site area of the final layout.

Metal-only trial
----------------

``make spare-trial`` works on a copy of the final database in
``build/dbf_top/spare_trial``, which is never released. It takes the cluster nearest the centre of the output unit (``spare_110`` at
318.0, 127.7 um on the final layout), and the output unit's net nearest it whose driver and loads
all lie in the unit. It wires the cluster's two ``INVx2`` spares as a buffer
pair into that net, ``u_output._0317_``, which runs from the status segment
logic to ``u_output.m_axis_tdata[57]``. Only the changed nets were routed again,
by an incremental global route and the detailed router:

::

    trial: net u_output._0317_, driver 2.7 um from the cluster
    trial: nets wired again: u_output._0317_, spare_110_tie_low, spare_trial_middle, spare_trial_tail

The sign-off's ``frozen`` check then ran in its own configuration
(signoff/dbf_top_spare_trial.toml, ``--out build/signoff/spare_trial``), with
the unchanged final layout as its start and base layers, pins and outline
kept:

::

    PASS  frozen       3 of 3 items passed, 289 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The router moved no wire but those of the four changed nets. The buffer pair
added 20.3 ps to the setup path through the net at SS (280.9 ps of slack
before, 260.6 ps after, on the flow's extraction) and 9.7 ps to its hold path
at FF (61.5 ps before, 71.2 ps after). The trial on the first pool gave the
same four nets and the same frozen result. The trial's GDS was streamed, and no other check of the
sign-off was run on it.

Not checked
-----------

* The trial exercised the gates of one cluster. No trial used a spare flop,
  whose D, SI and SE must leave the tie net and whose output is QN only.
* The spare flops are on no scan chain, so a register made from one is
  neither controllable nor observable in scan test (doc/integration.rst).
* The decoupling capacitance is not known, for want of a view of the cells.
