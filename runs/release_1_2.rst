Release 1.2 run
===============

This run was made from a clean checkout of commit a188ddc with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` at eight threads. It
rebuilt the layout from synthesis to GDS, ran the whole sign-off with the
release bars in both modes at every corner, the project's reports on the final
layout, the hand-off views and their check. The RTL is that of commit 9bcd08c
(runs/rtl_freeze.rst).

The sign-off ended ``SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with the release bars (``release`` is true
in its report.json). Its ``goals`` check passed the power goal of at most
96 mW with 89.7 mW, and its ``record`` check passed all 19 items against
runs/signoff.csv. Every project report passed, the spare report among them,
``make views`` wrote all 14 views, and ``make check-views`` passed, so
``make signoff`` ended without an error. The run took 38 minutes, from
10:04 to 10:42 UTC. The block is released as 1.2 at commit a188ddc.

Before this run the same layout was built in place and signed off with
``--record`` (``SIGNOFF PASS``, 28 passed); its figures are in
runs/signoff.csv. The final DEF of this run is the same file, byte for byte,
as that of the recorded build (sha256 2166dcc3...), so the final database
rebuilds exactly and is the start of the next metal-only change.

During this release, clean checkouts of release 1.1 (024e271) and release
1.0 (e1cac46) were built again to their final layouts with ``make final``.
Each final DEF equals, byte for byte, the one of its own release run.

Changes since release 1.1
-------------------------

* A pool of 126 spare-cell clusters, inserted after placement and repair and
  ahead of the clock tree, with the tie cells, clocking and placement rules
  of runs/spare_cells.rst. ``make spare-report`` in ``make reports`` checks it,
  the spare list is a hand-off view, and ``make spare-trial`` makes a
  metal-only change on a copy of the final layout.
* Free sites take the kit's decoupling cells ahead of plain fillers.
* Global-route repair keeps 15 ps of setup margin, so that the lanes' stages
  stay within the stage-spread limit with the spares among them.
* ``make ci`` runs the clock gate check, the early-write test and the new
  test of pattern writes at a reset edge, each with the mutants that it must
  fail, so CI catches mutants 13 and 28 (runs/mutants.rst, runs/test_gaps.rst).
* The four-state and scan shift runs take corrected memory models.
* signoff/dbf_top.toml holds ``power_mw`` to at most 96 mW.

The RTL, the testbench and its cases are unchanged since release 1.1, and
the sign-off's ``lock`` check found the testbench equal to the locked copies.

Results
-------

=====================================  =====================  =====================
Figure                                 Release 1.1            Release 1.2
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 passed        PASS, 29 passed
power at TT, workload                  87.1 mW                89.7 mW
power at TT, scan shift                14.6 mW                15.0 mW
setup slack, SS                        +35.9 ps               +33.6 ps
hold slack, FF                         +8.7 ps                +6.4 ps
clock insertion SS / TT / FF           328.3 / 261.1 /        346.0 / 275.6 /
                                       228.9 ps               241.2 ps
clock skew SS / TT / FF                32.2 / 25.1 / 26.7 ps  40.8 / 32.4 / 32.3 ps
stage balance at SS                    51.7 ps                93.1 ps
register copies                        1,164                  1,164
SLVT share                             14.2%                  18.3%
IR drop VDD / VSS                      0.98% / 1.32%          1.13% / 1.59%
placed cells                           86,640                 89,564
utilization                            59.4%                  59.9%
spare clusters, share of cell area     none                   126, 1.76%
farthest cell from a cluster           none                   24.6 um
decoupling cells, area                 none                   124,638, 30,542 um2
inverters behind register outputs      4,914                  4,913
scan flops on chains                   22,380                 22,380
view check, worst difference           1.03 ps                1.02 ps
=====================================  =====================  =====================

Power at TT by group, in mW:

===================  ==========  ==========
Group                func        shift
===================  ==========  ==========
memories             38.1        5.2
sequential cells     28.5        5.1
clock tree           10.1        1.2
combinational cells  13.0        3.5
total                89.7        15.0
leakage, included    1.9         1.9
===================  ==========  ==========

The memories' ``func`` figure holds 30.8 mW of the specification's fixed
estimates. The decoupling cells have no Liberty view, so their leakage is not
counted.

The worst paths of the sign-off, with the launch and capture clock arrivals:

.. code-block:: text

   func, SS, setup
   Startpoint: u_luma_lane[1].u_lane.g_tap[0].g_ring.index_6[3]_copy5$_DFF_P_
   Endpoint: u_luma_lane[1].u_lane.weight_part_7[6]$_DFF_P_
     0.3571 ^ u_luma_lane[1].u_lane.g_tap[0].g_ring.index_6[3]_copy5$_DFF_P_/CLK  launch clock
     0.9753   data arrival time
     1.0181 ^ u_luma_lane[1].u_lane.weight_part_7[6]$_DFF_P_/CLK                  capture clock
    -0.0210   clock uncertainty
     0.0437   clock reconvergence pessimism
    -0.0319   library setup time
     1.0090   data required time
     0.0336   slack (MET)

   func, FF, hold
   Startpoint: u_linebuf.chroma_write_data[32]$_DFFE_PP_
   Endpoint: u_linebuf.g_chroma_macro[3].u_sram.u_macro
     0.2148 ^ u_linebuf.chroma_write_data[32]$_DFFE_PP_/CLK                       launch clock
     0.2965   data arrival time
     0.2497 ^ u_linebuf.g_chroma_macro[3].u_sram.u_macro/clk                      capture clock
     0.0080   clock uncertainty
    -0.0176   clock reconvergence pessimism
     0.0500   library hold time
     0.2900   data required time
     0.0064   slack (MET)

The setup path is a lane's stage 7, from a copy of a tap's range index to a
weight register. The hold path runs from a line-buffer write data register
into chroma memory 3, whose clock arrives 34.9 ps after the launch clock and
which needs 50 ps of hold.

The sign-off's ``rtl`` check proved the final netlist equal to the RTL but
for 229 of 70,646 compare points (``u_chroma_lane[0].u_lane.partial_10[*]``
and others), which rest on 20,000 random cycles with no difference. The
project's ``make equivalence`` proved the routed netlist of the recorded
build equal to the RTL at every output and macro pin from reset, with the
spare flops in it: the equivalence checker found both of its steps
equivalent and exited with 0.

The project's reports on the final layout:

.. code-block:: text

   insertion     346.0    380.0  PASS  latest spare_16_flop_1/CLK          (SS)
   skew           40.8     60.0  PASS  earliest spare_41_flop_1/CLK
   insertion     275.6    380.0  PASS  latest spare_21_flop_0/CLK          (TT)
   insertion     241.2    380.0  PASS  latest spare_21_flop_0/CLK          (FF)
   PASS  spread 93.1 ps, stage 7 (676.0) to stage 4 (582.9), limit 106.3 ps (15% of 709 ps)
   PASS  1164 copies listed with their sources
   PASS  SLVT 18.3% of 89564 cells, limit 28%
   scan flops: 22380 pins, arrival 272.2 to 671.8 ps, latest at
     u_linebuf.chroma_word[1718]$_DFF_P_/SE (slew 109.9 ps)
   126 clusters, 2142 spares and 126 tie cells
   PASS  every cell within 30 um of a cluster (farthest 24.6 um, clkbuf_0_u_linebuf_g_chroma_macro_3__u_sram__005_)
   PASS  spare area 270.1 um2, 1.76% of 15362 um2 of cells (target 1.0% to 2.0%)
   check_views: PASS

What was not run
----------------

The four-lane build was not built or simulated. ``make mutant-proofs``,
``make workload-power``, ``make spare-trial`` and ``make report-tests`` are
not part of ``make signoff``; they were run on the recorded build
(runs/spare_cells.rst). The memories have typical views only, so their
timing at SS and FF, their power and the IR drop are estimates.
