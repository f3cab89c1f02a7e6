Release 2.0 run
===============

This run was made from a clean checkout of commit 33153e1 with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` at the pinned thread
counts (eight for the 8K60 part, four for the lane block, six for the 8K120
top). It rebuilt both parts from synthesis to GDS and signed them off with
the release bars in both modes at every corner:

* the 8K60 part, ``dbf_top``, as release 1.3 has it: the frozen base
  (RTL of commit 9bcd08c) and the ``start_in_config`` change made in metal
  on it, each with its own sign-off, then the project's reports on the
  patched layout and the hand-off views with their check;
* the 8K120 part, ``dbf8k_top``, with its RTL frozen at commit 57ac481
  (runs/dbf8k_rtl_freeze.rst): the lane block ``dbf_lane_block`` first, then
  the top, then the checks across the levels, the spare reports, and the top's
  hand-off views with their check.

The 8K60 base's final DEF equals release 1.2's and 1.3's byte for byte
(sha256 2166dcc3...), and the patched DEF equals release 1.3's (sha256
fb612d09...). Every sign-off run ended ``SIGNOFF PASS`` with the release bars
(``release`` is true in each report.json):

.. code-block:: text

   SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_top-start_in_config: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_lane_block: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dbf8k_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The step logs of both parts list every step as passed:

.. code-block:: text

   8K60 sign-off steps:
   PASS  signoff-base
   PASS  signoff-change
   PASS  reports
   PASS  views
   PASS  check-views
   8K120 sign-off steps:
   PASS  signoff-lane
   PASS  lane-spef-views
   PASS  signoff-top
   PASS  dbf8k-reports
   PASS  dbf8k-spare-report
   PASS  dbf8k-views
   PASS  dbf8k-check-views

The run took 137 minutes, from 01:04 to 03:21 UTC, about 85 of them for the
8K60 part and 50 for the 8K120 part. A CI run of an earlier commit shared the
machine for its first minutes. The lock check
of each sign-off run compared the limits with the locked ones and passed.
The top's and the lane's final DEF are the same files, byte for byte, as
those of the working build of this session, on which the top was first
signed off after the RTL change (sha256 80d8e6e1... and 8e6431c1...), and
every figure below equals that build's.

Changes since release 1.3
-------------------------

* The 8K120 part is released for the first time. Since its freeze sign-off
  (runs/dbf8k_signoff.rst) its RTL has a register of its own for each centre
  copy port of every lane block and holds only the varying bits of the early
  write's address, so the sign-off's ``rtl`` check proves every point and no
  item is pending (runs/dbf8k_rtl_freeze.rst).
* The locked limits of the 8K120 part hold the IR shares (2.0% for the top,
  1.0% for the lane), the top's outline and its cell ceiling of 84,000.
* The top's hand-off views are written and checked against its flat timing
  (``make dbf8k-views dbf8k-check-views``, doc/integration.rst).
* The layout scripts of both parts call the layout tool's own commands only
  through tools/layout_hooks.tcl; the 8K60 part's layout is unchanged by
  this, as its DEF hashes show.
* ``make signoff`` and the report targets keep the sign-off runs and every
  removal off the lines that call make, so ``make -n signoff`` runs nothing.
  On a clean checkout of commit 33153e1 it exited 0 and printed the whole
  sequence (813 lines, four sign-off runs among them) without making a build
  folder; on the working build it left every file of build/ as it was.
* runs/dbf8k_lane_power.rst shows where the lane block's power figure comes
  from (review finding H4).

The 8K60 part
-------------

=====================================  =====================  =====================
Figure                                 Release 1.3            Release 2.0
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 and 30        PASS, 29 and 30
                                       passed                 passed
power at TT, workload                  89.7 mW                89.7 mW
setup slack, SS                        +33.6 ps               +33.6 ps
hold slack, FF, base / change          +6.4 / +6.5 ps         +6.4 / +6.5 ps
clock insertion SS / TT / FF           346.0 / 275.6 /        346.0 / 275.6 /
                                       241.2 ps               241.2 ps
clock skew SS / TT / FF                40.5 / 32.3 / 32.3 ps  40.5 / 32.3 / 32.3 ps
stage balance at SS                    92.8 ps                92.8 ps
SLVT share of cells                     18.3%                  18.3%
IR drop VDD / VSS                      1.13% / 1.59%          1.13% / 1.59%
placed cells                           89,564                 89,564
spares in use                          9                      9
view check, worst difference           1.02 ps                1.02 ps
=====================================  =====================  =====================

The change's ``frozen`` check found no change to the base layers, pins,
outline or the layers V7 to M9, and every project report on the patched
layout passed (clock, stage balance, fanout, SLVT, four-state, scan shift,
shift power, scan enable arrival, final check, spare report, patch timing
and changed layers).

The 8K120 part
--------------

=======================================  ===================  ===================
Figure                                   Freeze (c45c9f6)     Release 2.0
=======================================  ===================  ===================
sign-off verdict, top                    OPEN, ``rtl``        PASS, 30 passed
sign-off verdict, lane                   PASS, 27 passed      PASS, 27 passed
``rtl`` registers proved, top            18,364 of 18,368     18,401 of 18,401
setup slack, SS, top / lane / flat       +21.3 / +5.3 /       +26.5 / +5.3 /
                                         +15.2 ps             +15.2 ps
hold slack, FF, top / lane / flat        +15.9 / +9.6 /       +14.6 / +9.6 /
                                         +9.6 ps              +9.6 ps
clock insertion SS / TT / FF, flat       367.0 / 296.5 /      353.9 / 285.5 /
                                         259.5 ps             249.7 ps
clock skew SS / TT / FF, flat            43.6 / 36.3 /        35.7 / 32.4 /
                                         34.9 ps              32.3 ps
stage balance at SS, both levels         69.3 ps              78.8 ps
registers over 32 sinks, copies          0, 2,259             0 of 26,060, 2,127
SLVT share, all cells                    15.8%                14.7%
utilization, lanes by their cells        63.3%                63.3%
IR drop, top / lane                      1.58% / 0.21%        1.25% / 0.21%
IR drop, summed at worst lane copy       0.70%                0.70%
power at TT, workload                    94.9 mW              95.2 mW
top's synthesized / placed cells         41,995 / 58,846      42,242 / 59,380
spare pool, top / lane                   1.79% / 1.11%        1.72% / 1.11%
farthest cell from a cluster, top /      23.4 / 14.8 um       21.2 / 14.8 um
lane
scan chains                              1,703 and 1,704      1,706 and 1,707
views against flat timing, worst         not written          1.02 ps
=======================================  ===================  ===================

The checks across the levels (``make dbf8k-reports``) passed: flat timing in
both modes, clock, stage balance, fanout, cell shares, summed IR drop,
four-state reset, scan shift through all 16 chains of the flat netlist, and
the equivalence of the top's final netlist with its RTL. The view check
compared the top's Liberty with the flat timing of both levels at SS, TT and
FF (worst +1.02 ps, clock to output at FF), the LEF with the layout, and the
views' GDS, netlists and SPEF with the sign-off runs.

Power at TT on the 8K120 workload is the workload's mean, in which the lanes'
clock runs in 14.9% of the cycles; a continuous stream would clock them in
about 73% and cost about 25 mW more for the part, an estimate that was not
measured (runs/dbf8k_lane_power.rst). The IR drop figures rest on the same
mean.

Not run
-------

* The continuous-stream power of the 8K120 part was not simulated.
* The memories have typical views only, so their timing at SS and FF, the
  power and the IR drop are estimates at both parts.
* The bad inputs of the project's checks are not part of ``make signoff``.
  In this session ``make test-dbf8k-check-views``, ``make
  test-dbf8k-lane-power``, the bad inputs of the directed 8K120 tests and of
  the mutant proof, and the route check's bad input in CI ran and failed as
  they must; ``make report-tests`` and ``make dbf8k-report-tests`` were not
  run again, and rest on their earlier runs (runs/release_1_3.rst,
  runs/dbf8k_signoff.rst).
