8K120 power and IR drop at the sustained rate
=============================================

In service the 8K120 part's line buffer is full and every input line gives an
output line, one beat in every cycle of a line. The sign-off workload
``workload_8k120`` fills the buffer with 64 of its 80 lines, so over the whole
run the lanes were clocked in only 14.9% of the cycles (runs/dbf8k_lane_power.rst),
and release 2.0's 95.2 mW and IR drops were that mean. This record measures
both levels of release 2.0 in a window where the stream is sustained, the
8K120 mean with blanking beside it, and the 8K60 part of release 1.3 at its
own sustained rate. It is the basis of the power recovery
(runs/dbf8k_power_recovery.rst).

Windows
-------

``scripts/power_windows.py`` derives each window from the workload case and
``make power-windows`` checks the configurations against it (``make
test-power-windows`` moves the case and fails). Cycle c of the bench lasts
from c x 0.709 ns to the rising edge that ends it.

==========================  ===================  ======================  ===================================
Window                      Cycles               ns                      Content
==========================  ===================  ======================  ===================================
8K120 sustained             12844 to 15899       9106.396 to 11273.100   output lines 0 to 15, 176 beats
                                                                         every 192 cycles, an input beat in
                                                                         every cycle
8K120 mean                  12844 to 16761       9106.396 to 11884.258   the same lines and idle cycles after
                                                                         them, input beats in 78.0% of cycles
8K60 sustained              25148 to 52762       17829.932 to 37408.967  output lines 0 to 71, 176 beats
                                                                         every 384 cycles
==========================  ===================  ======================  ===================================

The sustained window is the sign-off window of both 8K120 levels
(signoff/dbf8k_top.toml, signoff/dbf_lane_block.toml). The mean window stands
for a stripe's horizontal and vertical blanking with idle cycles after the
last line, which is an approximation: in service the lane gates close for 9 of
every 192 cycles between lines instead of once for the whole blanking.

Runs
----

All runs are ``signoff run ... --only power,ir`` with their own ``--out``, on
the layouts of release 2.0 (top DEF 80d8e6e1..., lane DEF 8e6431c1...) and
release 1.3 (the change, DEF fb612d09...), except the lane's whole sign-off
run, which the top's needs for its lane copies.

=====  =================================================  ======================================
Run    Configuration                                      Folder
=====  =================================================  ======================================
A      ``dbf_lane_block.toml``, whole run, ``--record``   build/signoff/dbf_lane_block.sus2
B      ``dbf8k_top.toml``, lane copies at run A           build/signoff/sus_top3
C      ``dbf_lane_block_mean.toml``                       build/signoff/mean_lane
D      ``dbf_lane_block_chroma.toml``                     build/signoff/chroma_lane
E      ``dbf8k_top_mean.toml``, lane copies at 1.515 mW   build/signoff/mean_top
F      ``dbf_top_sustained.toml`` (8K60, analysis)        build/signoff/sus_8k60
=====  =================================================  ======================================

``make sustained-analysis`` repeats C to F on the current layouts.

Power by level
--------------

Power at TT in mW. The groups are the sign-off's: the lane copies and the
memories are counted under macros, with the memories' fixed estimates.

==================================  =========  ======  =========  =============  =======
Level and window                    Clock      Regis-  Logic      Macros         Total
                                    network    ters
==================================  =========  ======  =========  =============  =======
8K120 part, sustained (B)           13.32      36.82   10.99      90.18          151.31
8K120 part, workload (release 2.0)  10.94      27.59   6.85       49.77          95.15
lane, sustained (A)                 0.97       3.69    2.90       0              7.56
lane at chroma lane 0, sustained    0.97       3.67    3.20       0              7.84
(D)
lane, mean (C)                      0.76       2.91    2.27       0              5.94
lane, workload (release 2.0)        0.15       0.63    0.74       0              1.52
==================================  =========  ======  =========  =============  =======

The 8K120 mean with 78% video beats is 126.8 mW: run E's 100.24 mW with its
six lane copies at run C's 5.94 mW instead of 1.515 mW. At the sustained rate
the part draws 151.3 mW, 56.2 mW above the workload figure of release 2.0 and
24.5 mW above the mean, and the chip team should size the supply and the
package for that figure.

The lane's sustained power is 7.56 mW a copy, 31% above the 5.75 mW that
runs/dbf8k_lane_power.rst estimated. That estimate scaled the lane's clocked
cycles to 73.3%, which holds the 78% of video beats, while the sustained
window has none of the blanking: the lane gate is open in 183 of every 192
cycles there. The mean window gives 5.94 mW a copy, within 3% of the
estimate. The sign-off counts every lane copy at the power of luma lane 0,
the copy that the lane's design names; the chroma copy of run D draws 7.84
mW, so counted copy by copy the part would draw 0.57 mW more than the
sign-off's figure.

Power by unit
-------------

Run B by unit, from ``scripts/dbf8k_power_units.py`` (mW at TT). A cell belongs
to the unit of its instance name, and a cell without one (repair and hold
buffers, top-level logic) to the unit of its driver or its load. The class
select at the top follows the window's and configuration's registers that
drive it. The lane copies are counted as the sign-off counts them, six times
run A.

=============================  ======  ======  ========  =========  =======  =======  =====
Unit                           Cells   Regis-  Internal  Switching  Leakage  Total    Share
                                       ters
=============================  ======  ======  ========  =========  =======  =======  =====
input and configuration        9,399   2,482   4.44      0.35       0.01     4.80     3.2%
classifier                     2,331   447     1.15      0.36       0.00     1.51     1.0%
line buffer                    31,923  8,434   17.24     7.29       0.03     24.57    16.2%
window and class select        10,723  6,552   13.26     1.78       0.01     15.05    9.9%
luma lane copies (4)                                                         30.22    20.0%
chroma lane copies (2)                                                       15.11    10.0%
dither                         1,663   412     0.74      0.11       0.00     0.85     0.6%
output                         1,212   68      0.33      0.32       0.00     0.65     0.4%
clock tree                     644             3.87      9.43       0.02     13.32    8.8%
spare pool                     1,482   228     0.39      0.00       0.00     0.39     0.3%
memories                       14              11.12     1.25       1.68     44.85    29.6%
total                                                                        151.31
=============================  ======  ======  ========  =========  =======  =======  =====

The memories draw 14.05 mW by their Liberty views and 30.80 mW of fixed
estimates. Inside a lane copy (run A) the clock tree takes 0.97 mW, the
weights and sums of stages 6 to 9 5.42 mW and the normalizer (reciprocal and
product, stages 9 to 13) 1.15 mW; the chroma copy's weights and sums take
5.71 mW.

The line buffer, the window and the clock tree draw 53 mW of the top's own 61
mW. The advance clock alone, which steps the window's 6,552 registers and the
3,360 stream word registers in every beat, runs in every cycle of the window,
and the buffer and configuration clocks do too, although the stream words
load once in six or twelve beats and the configuration registers only in
blanking. ``make dbf8k-power-units`` writes this table and the gates' shares
from the sign-off runs.

Clock gates
-----------

Clocked share of each gate in the sustained window (run B's activity):

===========================================  =============
Gate                                         Clocked share
===========================================  =============
buffer, classifier, configuration, advance   100.0%
lane gates (six)                             95.4%
channel                                      66.7%
luma memories 0 and 1                        33.9%, 32.9%
luma memories 2 to 7                         16.6% to 17.6%
chroma memory 0                              25.0%
chroma memories 1 to 3                       16.7%
dither pattern memory                        46.1%
===========================================  =============

The lane gates are open in 183 of every 192 cycles, the line's 176 output
beats and the 7 cycles that drain them. The buffer, classifier and
configuration gates never close, because a beat arrives in every cycle.

IR drop
-------

Static IR drop at TT, worst cell of each level, and the cross-level sum of
``make dbf8k-ir-sum`` (the top's drop at each lane copy's supply pins plus the
lane's own worst drop).

=================================  ================  ================  =====
Level                              VDD               VSS               Share
=================================  ================  ================  =====
top, sustained (B)                 1.61% (11.2 mV)   1.89% (13.2 mV)   2.0%
top, workload (release 2.0)        1.11%             1.25%             2.0%
lane, sustained (A)                0.58% (4.1 mV)    0.55% (3.9 mV)    1.0%
lane at chroma lane 0 (D)          0.53%             0.52%             1.0%
lane, workload (release 2.0)       0.21%             0.18%             1.0%
sum at the worst lane copy         1.95%             2.39%             3.0%
(u_chroma_lane[1], sustained)
=================================  ================  ================  =====

Both levels stay within their shares at the sustained power, so the grid was
not changed. The top's worst cell is a leaf buffer of the line buffer's clock
tree in the north of the chroma field (263.6, 187.4 um), where the buffer and
advance branches run in every cycle. The lane's drop grew far less than its
power, because its worst cell sits beside an input pin at the block's edge,
where the M5 straps are short. The top's VSS drop leaves 0.11% of its share;
the power recovery lowers it (runs/dbf8k_power_recovery.rst).

The 8K60 part
-------------

Run F measures the 8K60 part of release 1.3 (the patched layout, DEF
fb612d09...) in a window over its 72 output lines, one every 384 cycles, where
its line buffer is full and every line gives output. Its configuration
(signoff/dbf_top_sustained.toml) includes the released one's common part, and
the released configuration, power goal and layout are unchanged.

=============================  ===========  ======================  ===========
Window                         Power (TT)   IR drop, VDD / VSS      Limit
=============================  ===========  ======================  ===========
sustained (F)                  103.2 mW     1.13% / 1.62%           3% flat
workload (release 1.3)         89.7 mW      1.13% / 1.59%           3% flat
=============================  ===========  ======================  ===========

The released goal of 96 mW holds for the workload, not for the sustained
rate; the 8K60 figure for supply sizing is 103.2 mW.

Not run
-------

* The top's mean run E counts its lane copies at release 2.0's 1.515 mW; the
  mean figure is E's with the copies taken at run C's 5.94 mW instead. Its IR
  drop counts the copies at 1.515 mW and is not the mean's.
* Glitch power is left out, as in every sign-off power run, because the
  activity comes from a run without cell delays.
* Only TT was analysed. The memories have typical views only and count 2.5 mW
  (256x256) and 0.8 mW (256x64) each as fixed estimates.
