Release 2.1 run
===============

Release 2.1 is commit 67925c0. It signs off the 8K120 part with its power
measured in the sustained window of the workload and recovered by 10.6%
(runs/dbf8k_sustained_power.rst, runs/dbf8k_power_recovery.rst), with the RTL
frozen again at commit b35793d (runs/dbf8k_rtl_freeze.rst). The 8K60 part is
the layout of release 1.3.

How the run was made
--------------------

``make signoff SIGNOFF_ARGS=--release`` runs the 8K60 part (``signoff-8k60``)
and then the 8K120 part (``dbf8k-signoff``). To finish within the session,
the two halves ran side by side in two clean checkouts of commit 67925c0,
each with an empty build folder and the lock visible: ``make signoff
SIGNOFF_ARGS=--release`` in the first, which was stopped after its 8K60 half,
and ``make dbf8k-signoff SIGNOFF_ARGS=--release`` in the second, started 53
minutes later. The thread counts were the pinned ones (eight for the 8K60
part, four for the lane, six for the 8K120 top).

The 8K60 change's sign-off in the first checkout was killed by the kernel for
want of memory 21 minutes in, while the 8K120 flow and the lane's sign-off ran
beside it (``Killed``, exit 137, after its ``parasitics`` check). The make
went on to the reports, views and report tests, and listed ``signoff-change``
and ``check-views`` as failed. The change's sign-off was then run again on
the same build, by the same command line, and the steps after it
(``passed-reports passed-views passed-check-views passed-report-tests``) were
run again by make with the same step log, which held the base's PASS. The
figures below come from that rerun. The worst paths of the 8K60 part were
written in the first checkout after it, and those of the 8K120 levels in the
second, where the 8K60 run folder is missing and ``worst-paths`` listed the
8K60 part as failed.

The first checkout's 8K60 half ran from 07:31 to 09:25 UTC, the rerun of the
change's sign-off and the steps after it took 68 minutes more, to 10:33, and
the 8K120 half ran from 08:24 to 10:26, 122 minutes. The two halves and a CI
run of the same commit shared the machine.
The lock check of every sign-off run compared the limits and the locked
benches with the locked ones and passed.

Verdicts
--------

Every sign-off run ended ``SIGNOFF PASS`` with the release bars (``release``
is true in each report.json):

.. code-block:: text

   SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_top-start_in_config: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_lane_block: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dbf8k_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 8K120 top's ``goals`` check held its power to the goal of 135.3 mW
(135.29 mW). Each ``record`` check compared the run's figures with
runs/signoff.csv, into which the lane's and the top's figures in the
sustained window had been written by ``--record`` runs on the same layouts
before the release.

.. code-block:: text

   8K60 sign-off steps:
   PASS  signoff-base
   PASS  signoff-change
   PASS  reports
   PASS  views
   PASS  check-views
   PASS  report-tests
   8K120 sign-off steps:
   PASS  signoff-lane
   PASS  lane-spef-views
   PASS  signoff-top
   PASS  dbf8k-reports
   PASS  dbf8k-spare-report
   PASS  dbf8k-views
   PASS  dbf8k-check-views
   PASS  dbf8k-report-tests
   FAIL  worst-paths        (no 8K60 run folder in this checkout; written in the first)

Layouts and hashes
------------------

Every GDS is now written without dates, so it has a stable checksum. Two
streams of the same DEF give the same file.

=======================  ======================  ======================  =====================
Layout                   DEF sha256              GDS sha256              Against
=======================  ======================  ======================  =====================
8K60 base                2166dcc378b19970...     4dad01426414...         release 1.3: same DEF,
                                                                         GDS differs only in
                                                                         its dates
8K60 patched             fb612d09df92f421...     9b1c1d404118...         the same
lane block               8e6431c12521c918...     101db522bc76...         release 2.0: same DEF
8K120 top                713a0958a710b5ab...     5c11fedbeea7...         the working build's
                                                                         DEF, byte for byte
=======================  ======================  ======================  =====================

``make gds-compare`` checked the 8K60 GDS files of this run against release
1.3's record by record with the dates zeroed and as layouts:

.. code-block:: text

   gds_compare: PASS  layout: 282 cells equal in instances and shapes on every layer
   gds_compare: PASS, the two files differ at most in their dates (65 s)

The 8K120 top's DEF equals, byte for byte, the one that was signed off with
``--record`` in the working build before the release (runs/dbf8k_power_recovery.rst).

The 8K60 part
-------------

The base's and the patched DEF equal release 1.3's, and every figure equals
release 1.3's and 2.0's.

=====================================  =====================  =====================
Figure                                 Release 2.0            Release 2.1
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 and 30        PASS, 29 and 30
                                       passed                 passed
power at TT, workload                  89.7 mW                89.7 mW
power at TT, sustained (analysis)      not measured           103.2 mW
setup slack, SS                        +33.6 ps               +33.6 ps
hold slack, FF, base / change          +6.4 / +6.5 ps         +6.4 / +6.5 ps
clock insertion / skew at SS           346.0 / 40.5 ps        346.0 / 40.5 ps
IR drop VDD / VSS, workload            1.13% / 1.59%          1.13% / 1.59%
IR drop VDD / VSS, sustained           not measured           1.13% / 1.62%
view check, worst difference           1.02 ps                1.02 ps
=====================================  =====================  =====================

The change's ``frozen`` check found no change to the base layers, pins,
outline or the layers V7 to M9, and every project report on the patched
layout passed. The sustained figures come from the analysis run on the
release 1.3 layout (runs/dbf8k_sustained_power.rst), whose layout this run
rebuilt byte for byte.

The 8K120 part
--------------

=======================================  ===================  ===================
Figure                                   Release 2.0          Release 2.1
=======================================  ===================  ===================
sign-off verdict, top / lane             PASS, 30 / 27        PASS, 30 / 27
power at TT, sustained window            151.3 mW             135.3 mW
power at TT, mean with 78% video         126.8 mW             114.4 mW
power at TT, whole workload (2.0's       95.2 mW              not measured
figure)
each lane copy, sustained                7.56 mW              7.56 mW
setup slack, SS, top / lane / flat       +26.5 / +5.3 /       +29.1 / +5.3 /
                                         +15.2 ps             +15.2 ps
hold slack, FF, top / lane / flat        +14.6 / +9.6 /       +14.2 / +9.6 /
                                         +9.6 ps              +9.6 ps
clock insertion SS / TT / FF, flat       353.9 / 285.5 /      361.4 / 290.1 /
                                         249.7 ps             253.9 ps
clock skew SS / TT / FF, flat            35.7 / 32.4 /        43.3 / 36.0 /
                                         32.3 ps              35.3 ps
stage balance at SS, both levels         78.8 ps              86.8 ps
registers over 32 sinks, copies          0 of 26,060, 2,127   0 of 26,312, 2,202
SLVT share, all cells                    14.7%                14.7%
utilization, lanes by their cells        63.3%                64.1%
IR drop, top, VDD / VSS (sustained)      1.61% / 1.89%        1.35% / 1.83%
IR drop, lane, VDD / VSS (sustained)     0.58% / 0.55%        0.58% / 0.55%
IR drop, summed at worst lane copy       1.95% / 2.39%        1.93% / 2.39%
(sustained)
top's synthesized / placed cells         42,242 / 59,380      40,925 / 66,321
clock gates at the top                   24                   74
spare pool, top / lane                   1.72% / 1.11%        1.64% / 1.11%
farthest cell from a cluster, top /      21.2 / 14.8 um       24.0 / 14.8 um
lane
scan chains                              1,706 and 1,707      1,720 and 1,721
coverage, lines and branches             99.4% / 98.9%        99.4% / 98.9%
mutants                                  29 of 30, 18 of 20   28 of 30, 18 of 20
views against flat timing, worst         1.02 ps              1.15 ps
=======================================  ===================  ===================

Release 2.0's sustained figures come from the analysis runs on its layouts
(runs/dbf8k_sustained_power.rst). The checks across the levels passed: flat
timing in both modes, clock, stage balance, fanout, cell shares, summed IR
drop, four-state reset, scan shift through all 16 chains of the flat
netlist, the equivalence of the top's final netlist with its RTL, the power
split by unit and the power window check. The view check compared the top's
Liberty with the flat timing of both levels at SS, TT and FF (worst 1.15 ps,
clock to output at FF), the LEF with the layout, and the views' GDS,
netlists and SPEF with the sign-off runs.

Bad inputs
----------

``make report-tests`` and ``make dbf8k-report-tests`` ran in the release run,
and every check failed on its bad input as it must, with the text it is
expected to fail with. A few of the lines:

.. code-block:: text

   test-clock-report: the bad input failed as it must
   test-spare-report-missing: the bad input failed as it must
   test-patch-timing: the bad input failed as it must
   test-changed-layers: the bad input failed as it must
   test-dbf8k-flat-timing: the bad input failed as it must
   test-dbf8k-ir-sum: the bad input failed as it must
   test-dbf8k-power-units-cells: the bad input failed as it must
   test-dbf8k-power-units-memory: the bad input failed as it must
   test-power-windows: the bad input failed as it must

Worst paths
-----------

``make worst-paths`` times each level's sign-off run again at one corner a
session and checks its slack against the run's (all six equal to 0.000 ps).

.. code-block:: text

   8K60, change: worst hold FF: slack +6.5 ps, launch latency 215.0 ps, capture latency 249.8 ps, data path 81.6 ps, from u_linebuf.chroma_write_data[32]$_DFFE_PP_/QN to u_linebuf.g_chroma_macro[3].u_sram.u_macro/wd_in[32]
   8K60, change: worst setup SS: slack +33.6 ps, launch latency 357.4 ps, capture latency 309.4 ps, data path 618.3 ps, from u_luma_lane[1].u_lane.g_tap[0].g_ring.index_6[3]_copy5$_DFF_P_/QN to u_luma_lane[1].u_lane.weight_part_7[6]$_DFF_P_/D
   8K120 top: worst hold FF: slack +14.2 ps, launch latency 230.5 ps, capture latency 264.5 ps, data path 29.8 ps, from u_linebuf.u_window.g_row[8].g_ring.luma_tap[61]$_DFF_P_/QN to u_linebuf.u_window.g_row[8].g_ring.luma_tap[62]$_DFF_P_/SI
   8K120 top: worst setup SS: slack +29.1 ps, launch latency 377.6 ps, capture latency 218.1 ps, data path 138.6 ps, from u_linebuf.u_window.g_row[6].g_ring.luma_tap[30]$_DFF_P_/QN to u_luma_lane[3].u_lane/taps[260]
   lane: worst hold FF: slack +9.6 ps, launch latency 66.5 ps, capture latency 78.5 ps, data path 32.6 ps, from matrix_8[1]$_DFF_P_/QN to centre_8[2]$_DFF_P_/SI
   lane: worst setup SS: slack +5.3 ps, launch latency 126.2 ps, capture latency 106.8 ps, data path 461.8 ps, from taps[241] to g_tap[24].g_ring.index_6[3]$_DFF_P_/D

The lane's worst setup path (+5.3 ps) runs from the ``taps[241]`` input
(tap 24, bit 1) through the input buffer, the ten-bit ripple of the ring
subtractor (seven FAx1 carry stages), the conditional negate and the
saturating range index into ``g_tap[24].g_ring.index_6[3]``. Of the 709 ps
the port budget takes 315 ps (the mean clock arrival of 126.2 ps and the
input delay of 189 ps), and the logic 462 ps. The routed top delivers that
tap about 50 ps earlier than the budget allows for (+60 ps at the top
through the lane's view), so the next step is to derive the tap budgets from
the routed top, which needs a new lane timing run and sign-off; after that,
computing only the six index bits and the saturation flag in parallel with a
compare instead of the full subtract and negate. The top's worst setup path
(+29.1 ps) is a ring tap of window row 6 driving a lane's ``taps`` pin
through a hold buffer (32.5 ps) and a slew buffer; the hold buffer serves the
lane's input hold, so a later launch of the ring taps' clock branch would
remove it. The worst hold paths are scan links (+9.6 ps in the lane,
``matrix_8[1]`` to ``centre_8[2]/SI``; +14.2 ps at the top).

Not run
-------

* The two halves of ``make signoff`` ran in two checkouts, and the 8K60
  change's sign-off was run a second time after the first was killed, as
  above. No file of either checkout differed from commit 67925c0.
* At commit 67925c0 the gate comparison's script called the simulator
  itself. After the release it runs through tools/bench_sim.sh (commits
  4dcbc49 and dea1885), and ``make dbf8k-gate-compare`` and its bad inputs
  give the same results; no layout or sign-off input changed.
* The memories have typical views only, so their timing at SS and FF, the
  power and the IR drop are estimates at both parts.
* The 8K120 mean is derived from a top run in a longer window whose lane
  copies count the sustained lane power, with the copies replaced by the
  lane's mean run; no mean IR drop was measured for release 2.1.
* The sign-off counts every lane copy at luma lane 0's power; the chroma
  copy draws 0.28 mW more (runs/dbf8k_sustained_power.rst).
