Power recovery on the fixed outline
===================================

Release 1.0 used 163.1 mW at TT on the sign-off workload. The power analysis
(runs/power_analysis.rst) found that the macros' clock pins took about 49 mW
on edges in which nine macro cycles in ten had no access, that the window,
stream words and channel registers were clocked in every cycle while their
data moved at most once a beat, and that 9,671 inverters sat behind the
QN-only scan flops. The recovery gated those clocks, stored registers in the
polarity that their readers take, and kept the outline of 408.78 x 204.39 um.
Power fell to 87.1 mW, 47% less, and every target of release 1.0 still passes.
The inverter count fell to 4,914, above the target of 2,000, for the reason
given below.

Every layout here was built by the flow from synthesis, with the flow's
timing after the route ECO and at least the sign-off command's ``power`` and
``slack`` checks on its final DEF. The last one had the whole sign-off. The layouts went straight to routing
because a full build takes about 15 minutes on this machine. The placed and
tree-stage power of each layout was estimated afterwards from the same
databases (see Placement estimates).

Changes
-------

===========  ========  ===============================================================
Layout       Commit    Change
===========  ========  ===============================================================
release 1.0  e1cac46   none
gated        c5a5354   a clock gate for each memory, enabled by its chip enable; an
                       advance gate for the window, stream words and class words in
                       place of their hold multiplexers; a channel gate in the cycle
                       after a read; memory gates placed at their macros (RTL 886d325)
window       b2b733b   the window's delay lines stored in alternating polarity
                       (d4fe617); hold repair kept off the lane select nets; 10 ps of
                       hold margin on the scan inputs in the route ECO
complement   9bcd08c   the configuration chains, the line buffer's stage data and its
                       collect, early and write words stored as complements
===========  ========  ===============================================================

Results
-------

Power is the sign-off's ``power_mw`` at TT, in mW. Slack is the sign-off's,
setup at SS and hold at FF, in ps. The flow's slack is after the route ECO.
Inverters are those whose input is a scan flop's QN
(``scripts/register_inverters.py`` on the final netlist).

===================================  =============  =============  =============  =================
Figure                               release 1.0    gated          window         complement
===================================  =============  =============  =============  =================
power, total                         163.1          87.0           88.0           87.1
memories, with 30.8 estimated        83.6           38.1           38.1           38.1
registers                            44.9           26.9           27.7           27.5
logic                                20.1           12.5           13.0           12.5
clock network                        14.6           9.6            9.2            9.1
leakage, included above              1.9            1.8            1.9            1.9
synthesized cells                    88,603         80,967         75,894         74,103
synthesized registers                23,331         22,434         22,442         22,506
clock gates                          6              21             21             21
hold buffers at the tree stage       2,095          3,391          2,674          2,610
inverters behind register outputs    9,671          12,595         7,004          4,914
placed tree at SS, insertion         319.3-333.8    325.8-342.2    326.2-342.6    322.1-339.4
placed tree at SS, skew              14.5           16.4           16.4           17.3
flow setup SS / hold FF              13.7 / 7.0     5.5 / 6.8      13.9 / 7.4     24.5 / 8.7
sign-off setup SS                    +16.4          +12.6          +22.3          +35.9
sign-off hold FF                     +5.3           -3.5           +7.0           +8.7
===================================  =============  =============  =============  =================

The tree builder balanced the memory gates into the tree. On the gated
layout the latest sink at SS was a macro clock pin, 16.4 ps after the
earliest register, so the gate's delay did not reach the skew or the
insertion limits.

The gated layout missed hold at FF at sign-off by up to 3.5 ps on four paths
from ``scan_in`` to the first flop of a chain, a channel register on the
channel gate's branch, which the flow had timed at +6.8 ps. The port budgets
count from the mean clock arrival, which the sign-off read 7 ps earlier at FF
than the flow. The route ECO now times the scan inputs 10 ps early for hold,
and the later layouts pass.

.. code-block:: text

   gated, sign-off hold at FF
   Startpoint: scan_in[2] (input port clocked by core_clk)
   Endpoint: u_linebuf.luma_channel_port[134]$_DFF_P_
     0.1983   input external delay (mean arrival)
     0.2493   data arrival time
     0.2350   u_linebuf.luma_channel_port[134]$_DFF_P_/CLK
     0.2528   data required time
    -0.0035   slack (VIOLATED)

The complement layout was signed off with ``--record`` (``SIGNOFF PASS``,
28 passed, runs/signoff.csv), and a clean rebuild of it is the release 1.1
run (runs/release_1_1.rst). Its worst paths:

.. code-block:: text

   sign-off, func, SS, setup
   Startpoint: u_chroma_lane[0].u_lane.table_6[36]$_DFF_P_
   Endpoint: u_chroma_lane[0].u_lane.weight_part_7[14]$_DFF_P_
     0.3463 ^ u_chroma_lane[0].u_lane.table_6[36]$_DFF_P_/CLK      launch clock
     0.9527   data arrival time
     1.0045 ^ u_chroma_lane[0].u_lane.weight_part_7[14]$_DFF_P_/CLK capture clock
     0.0369   clock reconvergence pessimism
     0.9886   data required time
     0.0359   slack (MET)

   sign-off, func, FF, hold
   Startpoint: u_linebuf.u_window.g_row[4].luma_store[326]$_DFF_P_
   Endpoint: u_linebuf.u_window.g_row[4].luma_store[366]$_DFF_P_
     0.2042 ^ u_linebuf.u_window.g_row[4].luma_store[326]$_DFF_P_/CLK launch clock
     0.2336   data arrival time
     0.2377 ^ u_linebuf.u_window.g_row[4].luma_store[366]$_DFF_P_/CLK capture clock
     0.2248   data required time
     0.0087   slack (MET)

The worst hold path is now a window stage that loads straight from its
neighbour's QN, which the stored polarity made possible.

Hold buffers on the lane select nets
------------------------------------

On release 1.0, twelve of the twenty worst setup paths at SS in the flow's
route ECO report started at ``u_frame_ctrl.lane_half`` and crossed two to
five hold buffers near the launching flop. The hold-critical paths were the
short ones from the same select nets, through one multiplexer, into the
lanes' ``pixel_6`` registers and their scan links. At FF on the release
layout, ``lane_half[71]`` to ``u_chroma_lane[0].u_lane.pixel_6[56]`` had 52.3 ps
of hold slack with its buffers and would have had 20.4 ps without those on the
shared net. The launch clock of ``u_frame_ctrl`` arrives early (196.7 ps at
FF) and the lanes' gated clock late (240.3 ps), which no skew change fixes
for both paths, since ``lane_half`` to ``index_6`` is short of setup in the
other direction at SS.

The flow now makes the select nets untouchable during hold repair, after
splitting the scan links off behind a buffer of their own, so the buffers go
on the multiplexer outputs and the scan links.

.. code-block:: text

   release 1.0, flow route ECO report, SS
   u_frame_ctrl.lane_half[71]$_DFF_P_/CLK          337.7
   hold15495/Y (BUFx2_ASAP7_75t_R)         37.8    435.4
   hold15496/Y (BUFx4_ASAP7_75t_R)         40.8    476.2
   rebuffer5563/Y (INVx2_ASAP7_75t_SL)     21.4    497.6
   hold13813/Y (BUFx2_ASAP7_75t_R)         41.2    538.8
   ... g_tap[5].g_ring.index_6[2]_copy4/D           961.8
   capture clock 294.4, slack 15.1

On the complement layout, with the sign-off's SS parasitics, no path from
``lane_half`` crosses a hold buffer, and the worst of them has 38.8 ps of
slack, where release 1.0's had 15.1 ps. In the flow's route ECO report five
of the twenty worst setup paths still start at ``lane_half`` (30.8 to
34.6 ps), and none of them crosses a hold buffer.

.. code-block:: text

   complement layout, sign-off parasitics, SS
   u_frame_ctrl.lane_half[46]$_DFF_P_/CLK          337.1
   u_frame_ctrl.lane_half[46]$_DFF_P_/QN  113.4    450.5
   rebuffer5177/Y (INVx1_ASAP7_75t_SL)     29.6    480.1
   u_luma_lane[1].u_lane._13901_/Y (OAI22x1)       500.0
   ... g_tap[13].g_ring.index_6[3]_copy4/D          952.4
   capture clock 301.1, slack 38.8

Register polarity
-----------------

The scan flops have only QN. Three attempts were made at the inverters behind
them.

========================================  =====================  ==========
Attempt                                   Layout                 Inverters
========================================  =====================  ==========
synthesis free to store complements       release 1.0 RTL        11,023
window stored in alternating polarity     window                 7,004
configuration and line buffer words       complement             4,914
stored as complements
========================================  =====================  ==========

Synthesis never stored a complement by itself: without
``-same_polarity`` the netlist was the release's byte for byte, and with the
register policy ``free`` it kept every register's polarity, copied more
registers and left 11,023 inverters with 9.7 ps less setup slack after
routing. The clock gates first raised the count to 12,595, because the
window's stages, without their hold multiplexers, loaded straight from each
other through an inverter. Storing the window in alternating polarity took
5,700 of them out, and storing the configuration and line buffer words as
complements 2,090 more, with 10.5 ps more setup slack in the flow and 2,561
fewer cells.

Of the 4,914 left on the complement layout, 3,783 follow a flop whose QN also
feeds logic directly, so the logic reads both polarities (tap index
decoders, weight tables, dither entries, early write data). One inverter
stays there whatever the stored polarity. Another 242 feed register inputs
and 809 only logic, mostly inverter pairs that the repair inserts. The target
of 2,000 is out of reach with QN-only scan flops short of storing such
registers twice, which costs a flop for each inverter saved. No goal is set
for the count.

Placement estimates
-------------------

``make workload-power`` simulates the workload on a layout's netlist and
reads its activity at TT, with placement parasitics for the placed and tree
databases and the sign-off's for the final one. The final figures agree with
the sign-off's within 0.1 mW. The tree-stage figure is within 0.6%, so it
judges a change before routing; the placed figure has no clock tree and
reads about 5% low. The memories' column holds the 30.8 mW of fixed
estimates.

===================  =========  =========  =========  ===========  =========
Layout and stage     Registers  Clock      Logic      Memories     Total
===================  =========  =========  =========  ===========  =========
release 1.0, placed  45.61      7.29       18.91      83.37        155.20
release 1.0, tree    44.45      15.42      19.12      83.37        162.40
release 1.0, final   44.82      14.57      20.12      83.57        163.10
gated, placed        27.63      5.16       12.15      38.02        82.96
gated, tree          26.95      10.23      12.33      38.02        87.52
gated, final         26.85      9.55       12.53      38.06        86.99
complement, tree     27.55      9.81       12.02      38.00        87.38
===================  =========  =========  =========  ===========  =========

What was not run
----------------

The layouts were not judged at placement before routing, because a whole
build took about 15 minutes. The estimates above were made afterwards from
the same databases, and the window layout has none. The gated layout had the
sign-off's ``power``, ``slack``, ``clocks`` and ``electrical`` checks, and the
window layout ``power`` and ``slack``, not the whole sign-off. The inverter
attempt of free polarity in synthesis was laid out on the release 1.0 RTL
only, with the sign-off's ``equiv``, ``rtl`` and ``structure`` checks.
