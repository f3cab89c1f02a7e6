8K120 levels together
=====================

The sign-off command times each level alone, with the top reading the lane
from its Liberty view. These runs measured the targets that only show across
both levels on the flat netlist: the top's netlist with the lane netlist
linked into all six copies, each copy with its own parasitics read under its
instance. You run them with ``make dbf8k-reports`` and their bad inputs with
``make dbf8k-report-tests`` (scripts/dbf8k_reports.mk). Outputs go to
``build/dbf8k_reports/LAYOUT/``.

Inputs
------

=================  ======================================================  ========================================
``DBF8K_LAYOUT``   Top                                                     Top parasitics
=================  ======================================================  ========================================
``placed``         ``build/dbf8k_top/9_detail_place.{v,def}``              placement estimates, ideal clocks
``routed``         ``build/dbf8k_top/final/dbf8k_top.{v,def}``             placement estimates, propagated clocks
``final``          the top sign-off run's ``layout/final.{v,def}``         the sign-off run's extraction
=================  ======================================================  ========================================

The lane always comes from its sign-off run (``DBF8K_LANE_SIGNOFF``, by
default ``build/signoff/dbf_lane_block.full``): ``layout/final.v`` and
``parasitics/CORNER.spef``. The figures below are on the final layouts: the
top's routed layout, exported by its sign-off run
``build/signoff/dbf8k_top.full``, and the lane's final layout from
``build/signoff/dbf_lane_block.full3`` (the same layout and extraction as the
``.full`` run, with the current bench's power). The top was rebuilt from its
clock tree once during the runs, and the rebuilt layout gave the same figures
to the tenth of a picosecond.

Results
-------

==========================  =====================================  ===================  ======
Check                       Figure on the final layouts            Limit                Result
==========================  =====================================  ===================  ======
flat timing, func           setup +15.2 ps at SS, hold +3.6 ps     0 ps                 PASS
                            at FF
flat timing, shift          setup +6,692.7 ps, hold +3.6 ps        0 ps                 PASS
clock insertion             370.1 ps SS, 298.2 TT, 264.8 FF        380 ps               PASS
clock skew                  41.6 ps SS, 35.1 TT, 39.0 FF           60 ps                PASS
stage balance               70.5 ps (stage 7 to stage 5)           106.35 ps            PASS
sinks per register          32 at most, 25,898 pipeline regs       32                   PASS
SLVT share                  15.1% of 127,975 cells                 28%                  PASS
utilization                 64.8% (69.8% with lane outlines)       63% within 5         PASS
IR drop, both levels        4.79 mV (0.68%) on VSS                 3% per rail          PASS
four-state reset            no unknown control output or flag      none                 PASS
scan shift                  16 chains of 1,675 and 1,676 flops     within one flop      PASS
equivalence of the lane     equal to its RTL                       exit 0               PASS
equivalence of the top      equal to the RTL it was built from,    exit 0               FAIL
                            not to the changed file list
==========================  =====================================  ===================  ======

Flat timing
~~~~~~~~~~~

Each crossing is timed three ways: flat, at the top with the lane's timing
view, and in the lane alone with its own constraints. Slack in ps, setup at
SS and hold at FF, functional mode:

========  =====  ======  ======  ======
Crossing  Check  Flat    Top     Lane
========  =====  ======  ======  ======
all       setup  +15.2   +16.7   +5.0
all       hold   +3.6    +2.9    +9.6
taps      setup  +34.9   +32.0   +5.0
taps      hold   +28.3   +27.9   +11.7
table     setup  +90.2   +90.3   +48.1
table     hold   +85.2   +84.9   +13.6
result    setup  +52.6   +51.5   +18.3
result    hold   +74.4   +74.7   +41.2
========  =====  ======  ======  ======

The top's view agrees with the flat slack within 3 ps at every crossing, so
the lane views carry the block faithfully. The lane's own run is the
pessimistic one. Its taps budget leaves it +5.0 ps where the flat paths
have +34.9 ps, and the result crossing shows +18.3 ps alone against +52.6 ps
flat. This is the margin that finding V1 asked to see: the budgets count
from the mean clock arrival at each level's registers and neither level
loses the block's insertion. The worst flat taps path runs from a chroma
window register, whose clock arrives late, into a chroma lane:

.. code-block:: text

   u_linebuf.u_window.g_row[3].chroma_store[0]$_DFF_P_/QN
     -> u_chroma_lane[0].u_lane/g_tap[20].g_ring.index_6[3]_copy1$_DFF_P_/D
   397.9   clock network delay (propagated), launch
   335.7   clock network delay (propagated), capture
    34.9   slack (MET)

The worst flat hold path (+3.6 ps) runs from the ``scan_in[1]`` port into a
channel register of the line buffer and does not cross the boundary. In the
shift mode every setup slack is above 6.6 ns and the hold figures equal the
functional ones.

On the placed top with ideal clocks the taps crossing read +29.0 ps flat
against +31.7 ps in the top's view, and the routed top with placement
estimates read -28.2 ps on the reset input and -18.7 ps on the result
crossing. Extraction moved both to positive slack, so the estimates of the
routed top are pessimistic there.

Clock tree
~~~~~~~~~~

The trace from ``core_clk`` reaches 27,151 sinks (13 memories and the flops
of all six copies) through 603 buffers at the top, 324 in the lanes and 24
gates. Insertion counts from the pin, and the port driver (21.0 ps at SS) is
left out. Each lane's clock pin arrives early by the block's own insertion,
and the flat insertion inside the block matches its view's:

=========================  =======  ==========  ==========  =============
Lane at SS                 Pin ps   Flat mean   View mean   Flops mean ps
=========================  =======  ==========  ==========  =============
``u_chroma_lane[0]``       232.0    117.4       117.3       349.4
``u_chroma_lane[1]``       230.1    117.5       117.3       347.6
``u_luma_lane[0]``         234.9    117.6       117.3       352.5
``u_luma_lane[1]``         236.4    117.6       117.3       354.0
``u_luma_lane[2]``         235.3    117.5       117.3       352.8
``u_luma_lane[3]``         240.1    118.0       117.3       358.1
=========================  =======  ==========  ==========  =============

The view is within 0.7 ps of the flat figure at every corner, so the views
written without a driving cell and with the gate's transition (D4, V8) hold.
The lane flops sit -2.1 to +8.3 ps from the top's mean of 349.8 ps at SS. The
latest sink at SS is a chroma memory (370.1 ps), 9.9 ps inside the limit.

Stage balance and fanout
~~~~~~~~~~~~~~~~~~~~~~~~

The stage map (scripts/pipeline_stages_dbf8k.tcl) places every register of
both levels. Stages 6 to 13 are the lanes' and read from the names inside the
block. At SS the slowest stage is 7 (693.8 ps, inside a luma lane) and the
fastest is 5 (623.3 ps, the window), 70.5 ps apart.

No pipeline register drives more than 32 sinks counted through the lane
ports. The centre copies at the top drive 9 to 17 sinks each. The clone list
(``clones.txt``) holds 2,070 copies with their sources: 474 at the top and
266 in each lane copy.

Cells
~~~~~

======  ======  =======  ========  =======
Vt      Top     Lane     All       Share
======  ======  =======  ========  =======
RVT     46,743  4,560    74,103    57.9%
LVT     3,874   5,115    34,564    27.0%
SLVT    4,086   2,537    19,308    15.1%
======  ======  =======  ========  =======

Taps, fill and decap are left out of both cell figures. The die of
412.56 x 206.28 um holds 10,330 um2 of top cells, six lanes of 1,761 um2 and
34,218 um2 of memories, 64.8%. Counted by their outlines of 54 x 45.9 um the
lanes give 69.8%, the figure that finding V2 asked for beside the first.

IR drop
~~~~~~~

The sign-off's power grid analysis writes one row for each lane copy in the
top's voltage files, at the node where the copy draws its current. The sum
adds that node's drop to the lane's own worst drop at TT (700 mV):

=====================  ==========  ==========  ==========  ==========
Lane                   VDD top     VSS top     VDD sum     VSS sum
=====================  ==========  ==========  ==========  ==========
``u_chroma_lane[0]``   1.83 mV     3.04 mV     3.33 mV     4.30 mV
``u_chroma_lane[1]``   1.88 mV     3.43 mV     3.37 mV     4.68 mV
``u_luma_lane[0]``     1.84 mV     3.31 mV     3.34 mV     4.56 mV
``u_luma_lane[1]``     1.98 mV     3.54 mV     3.48 mV     4.79 mV
``u_luma_lane[2]``     2.05 mV     3.51 mV     3.55 mV     4.76 mV
``u_luma_lane[3]``     1.76 mV     3.22 mV     3.25 mV     4.47 mV
=====================  ==========  ==========  ==========  ==========

The top's worst drop anywhere is 6.63 mV (0.95%) on VDD and 10.43 mV (1.49%)
on VSS, inside its share of 2.0%, and the lane's own worst is 1.50 mV and
1.25 mV (``dbf_lane_block.full3``), inside its share of 1.0%. The worst sum
is 4.79 mV at ``u_luma_lane[1]``, 0.68% against 3%. A copy of the top's VDD
file with one luma lane 20 mV lower failed the check as it must. Even the top's worst pin anywhere plus the
lane's worst stays at 11.68 mV (1.67%) on VSS, so the result does not hang on
which node the analysis gives a copy.

What failed or did not run
--------------------------

The top's final netlist is equal to the RTL that it was built from: the hook
of ``make dbf8k-equivalence`` proved it against the file list that names
``rtl/dbf_linebuf.sv``, both jobs with exit 0, and the routed netlist with
one XOR turned into an XNOR failed as it must. The top's file list now names
``rtl/dbf8k/dbf_linebuf.sv`` instead, so ``make dbf8k-equivalence`` fails at
the line buffer's memory enables until the top is synthesized and laid out
from that RTL. The lane's exported final netlist was proved equal to its RTL
by ``make lane-equivalence``, and ``make test-lane-equivalence`` covers its bad
input.

The flat timing reads the lane's netlist and parasitics from its sign-off
export, and the top's SDC computes the budgets' reference from the mean
arrival over the flops of both levels. The memories' timing rests on a
typical-only view, so their figures are estimates.
