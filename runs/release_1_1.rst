Release 1.1 run
===============

This run was made from a clean checkout of commit 024e271 with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` at eight threads. It
rebuilt the layout from synthesis to GDS, ran the whole sign-off with the
release bars in both modes at every corner, the project's reports on the final
layout, the hand-off views and their check. The RTL is that of commit 9bcd08c
(runs/rtl_freeze.rst).

The sign-off ended ``SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with the release bars (``release`` is true
in its report.json). Its ``goals`` check passed the power goal of at most
147 mW with 87.1 mW, and its ``record`` check passed all 19 items against
runs/signoff.csv. Every project report passed, ``make views`` wrote all 13
views, and ``make check-views`` passed, so ``make signoff`` ended without an
error. The run took 73 minutes, from 04:34 to 05:47 UTC. The block is
released as 1.1 at commit 024e271.

Changes since release 1.0
-------------------------

Release 1.0 used 163.1 mW at TT on the workload. The power analysis
(runs/power_analysis.rst) and the recovery (runs/power_recovery.rst) led to
these changes:

* Clock gates: one in each memory wrapper, enabled by the chip enable; an
  advance gate for the window, stream words and class words in place of
  their hold multiplexers; a channel gate for the crossbar's channel
  registers in the cycle after a macro read. The tree script places each
  memory gate beside its memory's clock pin (21 gates in all, 6 before).
* Stored polarity: the window's delay lines alternate, and the
  configuration chains and the line buffer's stage data, collect, early and
  write words hold complements, so fewer inverters follow the QN-only flops.
* Hold repair keeps off the lane select nets, and the route ECO gives the
  scan inputs 10 ps of hold margin.
* New project reports and tests: ``scan-enable-arrival`` (in ``make
  reports``), ``workload-power``, ``gate-check`` and ``early-write``.
* signoff/dbf_top.toml holds ``power_mw`` to at most 147 mW.

The testbench and its cases are unchanged since release 1.0, and the
sign-off's ``lock`` check found them equal to the locked copies.

Before this run the same layout was built in place and signed off with
``--record`` (``SIGNOFF PASS``, 28 passed). Its figures are in
runs/signoff.csv, and this run's ``record`` check compares with them. The
final DEF of this run is the same file, byte for byte, as that of the
recorded run.

Results
-------

=====================================  =====================  =====================
Figure                                 Release 1.0            Release 1.1
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 passed        PASS, 29 passed
power at TT, workload                  163.1 mW               87.1 mW
power at TT, scan shift                15.8 mW                14.6 mW
setup slack, SS                        +16.4 ps               +35.9 ps
hold slack, FF                         +5.3 ps                +8.7 ps
worst slew, both modes, SS             246.5 ps               241 ps
clock insertion SS / TT / FF           330.0 / 265.3 /        328.3 / 261.1 /
                                       232.1 ps               228.9 ps
clock skew SS / TT / FF                30.8 / 25.4 / 28.4 ps  32.2 / 25.1 / 26.7 ps
clock gates                            6                      21
stage balance at SS                    88.5 ps                51.7 ps
register copies                        2,026                  1,164
SLVT share                             17.5%                  14.2%
IR drop VDD / VSS                      1.32% / 1.83%          0.98% / 1.32%
synthesized cells                      88,590                 74,090
placed cells                           100,740                86,640
utilization                            61.5%                  59.4%
inverters behind register outputs      9,671                  4,914
scan flops                             23,230                 22,380
view check, worst difference           1.05 ps                1.03 ps
=====================================  =====================  =====================

Power at TT by group, in mW:

===================  ==========  ==========
Group                func        shift
===================  ==========  ==========
memories             38.1        5.2
sequential cells     27.5        5.0
clock tree           9.1         1.1
combinational cells  12.5        3.3
total                87.1        14.6
leakage, included    1.9         1.8
===================  ==========  ==========

The memories' ``func`` figure holds 30.8 mW of the specification's fixed
estimates. The power goal of at most 147 mW passed in the ``goals`` check.
The inverter target of at most 2,000 was not met, and no goal is set for it
(runs/power_recovery.rst).

The worst paths of the sign-off:

.. code-block:: text

   func, SS, setup
   Startpoint: u_chroma_lane[0].u_lane.table_6[36]$_DFF_P_
   Endpoint: u_chroma_lane[0].u_lane.weight_part_7[14]$_DFF_P_
     0.3463 ^ u_chroma_lane[0].u_lane.table_6[36]$_DFF_P_/CLK      launch clock
     0.9527   data arrival time
     1.0045 ^ u_chroma_lane[0].u_lane.weight_part_7[14]$_DFF_P_/CLK capture clock
    -0.0210   clock uncertainty
     0.0369   clock reconvergence pessimism
    -0.0318   library setup time
     0.9886   data required time
     0.0359   slack (MET)

   func, FF, hold
   Startpoint: u_linebuf.u_window.g_row[4].luma_store[326]$_DFF_P_
   Endpoint: u_linebuf.u_window.g_row[4].luma_store[366]$_DFF_P_
     0.2042 ^ u_linebuf.u_window.g_row[4].luma_store[326]$_DFF_P_/CLK launch clock
     0.2336   data arrival time
     0.2377 ^ u_linebuf.u_window.g_row[4].luma_store[366]$_DFF_P_/CLK capture clock
     0.0080   clock uncertainty
    -0.0245   clock reconvergence pessimism
     0.0036   library hold time
     0.2248   data required time
     0.0087   slack (MET)

The setup path launches from a lane's table register behind the chroma lane
gate and captures one stage later in the same lane. The hold path is a window
stage that loads straight from its neighbour's QN, both behind the advance
gate.

The sign-off's ``rtl`` check proved the final netlist equal to the RTL but
for 227 of 70,646 compare points (``u_chroma_lane[0].u_lane.partial_10[*]``
and others), which rest on 20,000 random cycles with no difference. The
project's ``make equivalence``, run on the same RTL and layout in the build
of the recorded run, proves the layout netlist equal to the RTL at every
output and macro pin from reset, with registers free, so it covers those
points. Both of its steps, the netlist without copies against the RTL and the
layout netlist against the netlist without copies, were proved equivalent,
with scan_en held at 0, and the checker exited with 0.

The project's reports on the final layout:

.. code-block:: text

   insertion     328.3    380.0  PASS  latest u_linebuf.luma_word[72]$_DFF_P_/CLK   (SS)
   skew           32.2     60.0  PASS  earliest u_frame_ctrl.lane_half[24]$_DFF_P_/CLK
   PASS  spread 51.7 ps, stage 7 (676.2) to stage 5 (624.5), limit 106.3 ps (15% of 709 ps)
   PASS  1164 copies listed with their sources
   PASS  SLVT 14.2% of 86640 cells, limit 28%
   scan flops: 22380 pins, arrival 272.3 to 662.9 ps, latest at
     u_linebuf.chroma_word[1718]$_DFF_P_/SE (slew 110.3 ps)
   check_views: PASS

``make scan-enable-arrival`` gives the arrival of ``scan_en`` at every scan
enable pin at SS, from a clock edge at the pin with no input delay, because
neither mode times it. The latest scan flop pin is reached after 662.9 ps
and the latest clock gate after 665.5 ps. The integration notes give the
tester's rule that follows.

What was not run
----------------

The four-lane build was not built or simulated. ``make mutant-proofs``,
``make gate-check``, ``make early-write`` and ``make workload-power`` are not
part of ``make signoff``; they were run on the same RTL in the build of the
recorded run (runs/rtl_freeze.rst, runs/power_recovery.rst). The memories
have typical views only, so their timing at SS and FF, their power and the
IR drop are estimates.
