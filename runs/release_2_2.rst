Release 2.2 run
===============

Release 2.2 is commit 2c5cb15. It mends three faults that tests at the ports
and a timing of the constraints found in release 2.1, lays the 8K60 part out
anew and the 8K120 top again, and signs off both parts with the release bars.
The 8K120 lane block is unchanged.

Faults and mends
----------------

Open-ended frames past line 8191 (both parts). The frame control counted
lines in 13 bits (``line_count``, ``beat_line``), which wrapped to 0 at line
8192. Every compare with line 64 (the output and start-of-frame marks, the
dither read enable) or line 0 (the first-line flag and the read of the line
above in both line buffers) then took line 8192 for line 0 of a new frame.
The count now has one more bit, ``LINE_COUNT_BITS``, which is set as the lower
bits wrap and stays set to the end of the frame (commit 393e83e). The frame
lines register and the compare with N keep 13 bits.

A word lost by ``dbf_top`` at four lanes. The shared line buffer had a
one-word luma write buffer, and back-to-back lines of one beat at a beat a
cycle keep a macro read in every cycle, so the next word overwrote a waiting
one. At four lanes (``WRITE_SPARE``) the shared line buffer now keeps a spare
word and drops the classifier read of a line's last beat once the next line
has begun, as the 8K120 part's own copy does; at two lanes neither is built
(commit 7e1213a).

The memories' check derate. The constraints widened the memories' derate with
``-cell_delay`` alone, which left their 50 ps setup and hold checks as the
typical view gives them. Both modes of both parts and the views check now add
``set_timing_derate -early 1.10 -cell_check`` and ``-late 1.10 -cell_check``
on the memories, so every memory input has 55 ps of setup and of hold
(commit feae2a0).

Tests before and after
----------------------

Each test was run on the sources before the mends (commit 564b256) and after.

.. code-block:: text

   make frame-lines, before:
   FAIL  output lines 8160 to 8223 missing (due during input lines 8192 to 8255)
   FAIL  TUSER[0] = 1 on output line 8224 beat 8, due 0
   run_frame_lines: dbf_top frame_lines_a: FAIL
   FAIL  status packet 0: class counts 12/49188/0/0, due 6/49194/0/0
   run_frame_lines: dbf_top frame_lines_b: FAIL
   FAIL  output lines 16352 to 16415 missing (due during input lines 16384 to 16447)
   run_frame_lines: FAIL, 6 of 6 runs failed in 77 s
   make linebuf-lanes, before:
   FAIL  line buffer assertion failed 1 times, first at 5972616 ps (cycle 8423): dbf_linebuf.sv:691
         assert (!luma_complete || luma_write_pending == '0 || luma_write_grant != '0);
   FAIL  18 beats with data that differs, on output lines 32, 40
   run_linebuf_lanes: FAIL, 5 of 6 runs failed in 40 s: report write seed_1 seed_2 seed_3
   make memory-checks, before: 16 checks below the view's value times 1.10
   FAIL  u_line/wd_in[0]      hold   50.00 ps, view  50.00 ps, due  55.00 ps

   after:
   run_frame_lines: PASS, 6 runs in 61 s
   run_linebuf_lanes: PASS, 6 runs in 29 s
   memory checks: PASS (each of the five files)

``make frame-lines`` runs three open-ended frames on each part, at its rate:
case A (8,300 lines, the last 180 whole) checks every output beat, case B
(8,200 lines of 12 beats) the class counts, and case C takes the count past
line 16,384. The random luma of case B differs from that of the fault report,
so its counts differ from the report's 13 and 7, but by the same six segments
of line 8192. ``make linebuf-lanes`` runs ``dbf_top`` at four lanes on the
frame with one-beat lines 41 to 46, the 8K120 short-line cases and three
random seeds; the run without one-beat lines next to a whole one
(``short_line_c10``) passed before the mend too. Each target's bad input, the
count's top bit held at 0 and ``WRITE_SPARE`` at 0, failed as it must, and all
are in CI.

How the run was made
--------------------

``make signoff SIGNOFF_ARGS=--release`` runs the 8K60 part
(``signoff-8k60``) and then the 8K120 part (``dbf8k-signoff``). To finish
within the session the two halves ran side by side in two clean checkouts of
commit 2c5cb15, each with an empty build folder and the lock visible:
``make signoff-8k60 SIGNOFF_ARGS=--release`` in the first and ``make
dbf8k-signoff SIGNOFF_ARGS=--release`` in the second, both started at 20:32
UTC. The thread counts were the pinned ones (eight for the 8K60 part, four
for the lane, six for the 8K120 top).

Before it, the same layouts were built in the working build and signed off
with ``--record``, which wrote the figures of runs/signoff.csv. That first
8K60 sign-off failed its ``design`` check, because the testbench opened a file
for writing (the output log of the new directed runs); the bench now prints
those beats to the log instead (commit 7bb2e2f), and the check passed on its
own run. Its other 27 checks passed, and the layouts did not change.

The first 8K60 sign-off of the release run was killed by the kernel for want
of memory 29 minutes in, while the lane and the top of the 8K120 half were
signed off beside it: its routing check ended ``openroad exited with -9``. The
8K60 half was stopped, and once the 8K120 top's sign-off had passed, the
8K60 sign-off and the steps after it (reports, views, view check, report
tests) were run again on the same build, with the same command lines and a
new step log, from 21:35 to 22:30 UTC. The 8K120 half ran from 20:32 to 22:06.

Verdicts
--------

Every sign-off run ended ``SIGNOFF PASS`` with the release bars (``release``
is true in each report.json), and each ``record`` check compared the run's
figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_lane_block: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dbf8k_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   8K60 sign-off steps:
   PASS  signoff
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

``make worst-paths`` for the 8K60 part was run in the first checkout after
its steps; each level's worst path matched its sign-off slack:

.. code-block:: text

   dbf_top         worst setup SS: slack +27.8 ps, from u_luma_lane[1].u_lane.reciprocal_9[2] to partial_10[18]
   dbf_top         worst hold FF: slack +7.2 ps, from u_linebuf.luma_word[384] to luma_channel_port[1128]/SI
   dbf_lane_block  worst setup SS: slack +5.3 ps, from taps[241] to g_tap[24].g_ring.index_6[3]
   dbf_lane_block  worst hold FF: slack +9.6 ps, from matrix_8[1] to centre_8[2]/SI
   dbf8k_top       worst setup SS: slack +0.1 ps, from scan_in[15] to u_linebuf.stage_line[5]_copy50/SI
   dbf8k_top       worst hold FF: slack +6.9 ps, from u_linebuf.chroma_write_data[14] to a memory's wd_in[14]

``make test-dbf8k-check-views`` ran in the second checkout after its steps,
and the view check failed on a moved pin and on a shortened arc as it must.

Layouts and hashes
------------------

=======================  ======================  ======================  =====================
Layout                   DEF sha256              GDS sha256              Against
=======================  ======================  ======================  =====================
8K60                     3a9ea48d907ec3c6...     d0bc8829b006...         the working build's,
                                                                         byte for byte
lane block               8e6431c12521c918...     101db522bc76...         release 2.1: same DEF
                                                                         and GDS
8K120 top                154c16a0411ccc29...     1f3f403b7274...         the working build's,
                                                                         byte for byte
=======================  ======================  ======================  =====================

The 8K60 part
-------------

The layout is new: it is synthesized from RTL that holds release 1.3's
``start_in_config`` flag, which release 1.3 made in metal on release 1.2's
layout, and the line-count mend, and placed and routed on release 1.3's
outline, pins and grid with the memory check derate in its constraints.

=====================================  =====================  =====================
Figure                                 Release 2.1            Release 2.2
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 and 30        PASS, 29 passed
                                       passed (base, change)
synthesized cells                      74,099 (base and       75,318
                                       patch)
power at TT, workload                  89.7 mW                89.0 mW
power at TT, sustained (analysis)      103.2 mW               102.1 mW
setup slack, SS                        +33.6 ps               +27.8 ps
hold slack, FF                         +6.5 ps                +7.2 ps
clock insertion SS / TT / FF           346.0 / 275.6 /        300.9 / 240.9 /
                                       241.2 ps               211.1 ps
clock skew SS / TT / FF                40.5 / 32.3 / 32.3 ps  28.9 / 23.5 / 23.8 ps
stage balance at SS                    92.8 ps                79.6 ps
register copies                        1,164                  1,210
SLVT share                             18.3%                  13.4%
IR drop VDD / VSS, workload            1.13% / 1.59%          0.94% / 1.27%
IR drop VDD / VSS, sustained           1.13% / 1.62%          1.03% / 1.34%
utilization                            59.9%                  60.0%
spare pool, unused                     1.75%, 9 spares in     1.94%, none in use,
                                       use, 126 clusters      139 clusters
scan chains                            1,398 and 1,399        1,401 and 1,402
hold buffers                           not counted            5,412
coverage, lines and branches           98.7% / 97.9%          98.7% / 97.9%
mutants                                27 of 30, 19 of 20     27 of 30, 19 of 20
views against the layout, worst        1.02 ps                1.03 ps
=====================================  =====================  =====================

The sign-off's ``rtl`` check proved all but 319 of 70,796 compare points and
found no difference in 64 random runs of 20,000 cycles; ``make equivalence``
proved the routed netlist equal to the RTL. The worst hold path at FF, +7.2
ps, now ends on a register (``u_linebuf.luma_channel_port[1128]``), where
release 2.1's +6.5 ps ended on a memory's data pin. The survivors of the
mutation check are 13, 22, 28 and 106, as before, each caught by its
directed test or proof (runs/mutants.rst).

The 8K120 part
--------------

The lane block's DEF and GDS equal release 2.1's, and so do its figures. The
top was built again from the mended RTL and constraints.

=======================================  ===================  ===================
Figure                                   Release 2.1          Release 2.2
=======================================  ===================  ===================
sign-off verdict, top / lane             PASS, 30 / 27        PASS, 30 / 27
power at TT, sustained window            135.3 mW             134.1 mW
power at TT, mean with 78% video         114.4 mW             113.4 mW
setup slack, SS, top / lane / flat       +29.1 / +5.3 /       +0.1 / +5.3 /
                                         +15.2 ps             +0.3 ps
hold slack, FF, top / lane / flat        +14.2 / +9.6 /       +6.9 / +9.6 /
                                         +9.6 ps              +7.0 ps
clock insertion SS / TT / FF, flat       361.4 / 290.1 /      352.6 / 287.0 /
                                         253.9 ps             255.0 ps
clock skew SS / TT / FF, flat            43.3 / 36.0 /        48.8 / 43.5 /
                                         35.3 ps              45.4 ps
stage balance at SS, both levels         86.8 ps              71.9 ps
registers over 32 sinks, copies          0 of 26,312, 2,202   0 of 26,296, 2,174
SLVT share, all cells                    14.7%                13.7%
utilization, lanes by their cells        64.1%                64.0%
IR drop, top, VDD / VSS (sustained)      1.35% / 1.83%        1.35% / 1.76%
IR drop, summed at worst lane copy       1.93% / 2.39%        1.93% / 2.31%
(sustained)
top's synthesized cells                  40,925               41,209
hold buffers at the top                  14,982               13,999
spare pool, top / lane                   1.64% / 1.11%        1.65% / 1.11%
farthest cell from a cluster, top /      24.0 / 14.8 um       23.9 / 14.8 um
lane
scan chains                              1,720 and 1,721      1,719 and 1,720
coverage, lines and branches             99.4% / 98.9%        99.4% / 98.9%
mutants                                  28 of 30, 18 of 20   28 of 30, 18 of 20
views against flat timing, worst         1.15 ps              1.04 ps
=======================================  ===================  ===================

The top's setup margin at SS fell to +0.1 ps. The worst paths run in the
``func`` mode from five scan inputs, which the constraints budget like the
stream inputs (284 ps), through chains of hold buffers to the first flop of
their chains, copies of ``u_linebuf.stage_line[5]``:

================  ==========================  ===========  ==========
Port              First flop                  Setup, SS    Hold, FF
================  ==========================  ===========  ==========
``scan_in[15]``   ``stage_line[5]_copy50``    +0.1 ps      +76.7 ps
``scan_in[2]``    ``stage_line[5]_copy28``    +1.4 ps      +76.5 ps
``scan_in[13]``   ``stage_line[5]_copy38``    +2.1 ps      +75.5 ps
``scan_in[3]``    ``stage_line[5]_copy21``    +5.3 ps      +74.8 ps
``scan_in[14]``   ``stage_line[5]_copy46``    +7.2 ps      +72.7 ps
================  ==========================  ===========  ==========

The other eleven scan inputs have 72 to 133 ps of setup slack. In the
sign-off's timing the five paths have 72 to 77 ps of hold slack at FF, so most
of their hold buffers are not needed there. The route ECO repairs hold with
all three corners in one session; a clock latency at FF that reads later
there than in the sign-off, one corner at a time, would explain the padding
(the sign-off tools' notes describe such mixed latencies), but this was not
confirmed. In the route ECO's report the first flop of chain 15 is clocked
36 ps before the budgets' reference at SS, which takes as much from its setup.
Two or three of the hold buffers on each path could go in a change on the
routed layout; this release leaves them, because the sign-off passed and the
layout was already in its release run. The figures come from sessions that
read the sign-off run's own inputs, as ``make worst-paths`` does.

After the release
-----------------

CI on a clean clone of commit 2c5cb15 stopped at the 8K60 route check, which
still read the summary of release 1.3's metal change (``build/dbf_top/
reports/eco_route_summary.txt``), a file the build no longer writes. Commit
c6d09e0 points it at the route ECO stage's own summary; ``make ci`` then
passed on a clean clone of c6d09e0 with an empty HOME in 1,311 s (both parts
exit 0). ``make signoff`` does not run the route check, so the release run
stands. The commits after c6d09e0 change only documents and records.

The analysis configurations ran on the working build, whose DEFs and GDS
equal the release run's: the 8K60 part at its sustained rate drew 102.1 mW
and dropped 1.03% on ``VDD`` and 1.34% on ``VSS``; the 8K120 top in the mean
window drew 123.1 mW with its lane copies at their sustained power, so the
part's mean with 78% video is 113.4 mW with the lane's mean of 5.94 mW a
copy; a chroma lane copy draws 7.84 mW in the sustained window.

What was not run or not met
---------------------------

* The top's setup margin at SS is +0.1 ps, on the paths above.
* No mean IR drop was measured for the 8K120 part.
* Memory views are still typical only: every memory path, the memory power
  and the IR drop are estimates.
