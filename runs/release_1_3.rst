Release 1.3 run
===============

This run was made from a clean checkout of commit 14122cb with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` at eight threads. It
rebuilt the frozen design from synthesis to its final layout, applied the
``start_in_config`` change to it in metal and wrote the change's synthesis
netlist, ran the whole sign-off with the release bars on the base
(signoff/dbf_top.toml) and on the change (signoff/dbf_top_start_in_config.toml)
in both modes at every corner, then the project's reports on the patched
layout, the hand-off views and their check. The base RTL is that of commit
9bcd08c, and the change's RTL diff was frozen at commit cf9fb87
(runs/rtl_freeze.rst).

The base's final DEF equals release 1.2's byte for byte (sha256
2166dcc3...), so the patch stage went on. Both sign-off runs ended ``SIGNOFF
PASS`` with the release bars (``release`` is true in both report.json files):

.. code-block:: text

   SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dbf_top-start_in_config: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's ``record`` check passed 19 of 19 items against release 1.2's rows
of runs/signoff.csv, and the change's ``record`` check passed 19 of 19 items against the rows that its
recorded run wrote. The change's ``goals`` check passed the power goal of at
most 96 mW with 89.7 mW. Its ``frozen`` check found 0 cells added, removed,
resized or moved and 25 nets rerouted, with the base layers, pins, outline and
V7, M8, V8 and M9 unchanged. Every project report passed, ``make views``
wrote all 14 views, and ``make check-views`` passed, so ``make signoff`` ended
without an error. The run took 78 minutes, from 14:24 to 15:42 UTC,
with the CI run of the same commit sharing the machine for its first
20 minutes. The block is released as 1.3 at commit 14122cb.

Before this run the same layout was built in place and signed off with
``--record`` (``SIGNOFF PASS``, 29 passed). The patched DEF of this run is the
same file, byte for byte, as that of the recorded build (sha256
fb612d09...), and so is the change's synthesis netlist.

Changes since release 1.2
-------------------------

* The error flag ``start_in_config`` in TDATA[24] of status beat 0, made in
  metal on the release 1.2 layout with nine spare cells
  (runs/eco_start_in_config.rst). The frozen design's RTL, testbench and
  cases stay as release 1.2 has them, and eco/start_in_config/ holds the
  change as diffs, a design description, the patch and the base's hash.
* The change's own sign-off configuration, with a ``frozen`` table against the
  base. The settings that both configurations share are in
  signoff/dbf_top_common.toml.
* The testbench run ``start_config`` and regenerated expected streams, which
  differ from release 1.2's only in TDATA[24] of 28 status beats
  (runs/case_changes.rst).
* The project reports tell used spares from unused ones, and ``make
  patch-timing`` and ``make changed-layers`` join them.
* ``make ci`` runs the function checks of both configurations, the case
  comparison, the patch with its base check, and the equivalence of the
  patched netlist with the changed RTL and against release 1.2's.

Results
-------

=====================================  =====================  =====================
Figure                                 Release 1.2            Release 1.3
=====================================  =====================  =====================
sign-off verdict                       PASS, 29 passed        PASS, 29 passed (base
                                                              and change)
power at TT, workload                  89.7 mW                89.7 mW
power at TT, scan shift                15.0 mW                15.0 mW
setup slack, SS                        +33.6 ps               +33.6 ps
hold slack, FF                         +6.4 ps                +6.5 ps
clock insertion SS / TT / FF           346.0 / 275.6 /        346.0 / 275.6 /
                                       241.2 ps               241.2 ps
clock skew SS / TT / FF                40.8 / 32.4 / 32.3 ps  40.5 / 32.3 / 32.3 ps
stage balance at SS                    93.1 ps                92.8 ps
SLVT share of cells                     18.3%                  18.3%
IR drop VDD / VSS                      1.13% / 1.59%          1.13% / 1.59%
placed cells                           89,564                 89,564
spares in use                          0                      9
unused spares, share of cell area      2,142, 1.76%           2,133, 1.75%
scan flops on chains                   22,380                 22,382
patch timing, setup SS / hold FF       none                   +58.5 / +18.8 ps
masks changed                          none                   M1 to M6, V1 to V5
view check, worst difference           1.02 ps                1.02 ps
=====================================  =====================  =====================

The sign-off's ``rtl`` check proved the patched netlist equal to the changed
RTL but for 226 of 70,652 compare points, which rest on 20,000 random cycles with
no difference, and its ``equiv`` check proved it equal to the patched
synthesis netlist. ``make equivalence`` on the recorded build proved the
patched, routed netlist equal to a fresh synthesis of the changed RTL and to
that RTL, and ``make test-equivalence`` failed against release 1.2's RTL at
``m_axis_tdata[24]``; CI ran both on its own clean build.

The worst paths of the change's sign-off, with the launch and capture clock
arrivals:

.. code-block:: text

   func, SS, setup
   Startpoint: u_luma_lane[1].u_lane.g_tap[0].g_ring.index_6[3]_copy5$_DFF_P_
   Endpoint: u_luma_lane[1].u_lane.weight_part_7[6]$_DFF_P_
     0.3574 ^ u_luma_lane[1].u_lane.g_tap[0].g_ring.index_6[3]_copy5$_DFF_P_/CLK  launch clock
     0.9757   data arrival time
     1.0184 ^ u_luma_lane[1].u_lane.weight_part_7[6]$_DFF_P_/CLK                  capture clock
    -0.0210   clock uncertainty
     0.0438   clock reconvergence pessimism
    -0.0319   library setup time
     1.0093   data required time
     0.0336   slack (MET)

   func, FF, hold
   Startpoint: u_linebuf.chroma_write_data[32]$_DFFE_PP_
   Endpoint: u_linebuf.g_chroma_macro[3].u_sram.u_macro
     0.2150 ^ u_linebuf.chroma_write_data[32]$_DFFE_PP_/CLK                       launch clock
     0.2966   data arrival time
     0.2498 ^ u_linebuf.g_chroma_macro[3].u_sram.u_macro/clk                      capture clock
     0.0080   clock uncertainty
    -0.0177   clock reconvergence pessimism
     0.0500   library hold time
     0.2902   data required time
     0.0065   slack (MET)

Both are the paths of release 1.2, which the patch does not touch. Through
the patch, the worst setup path ends at ``m_axis_tdata[24]`` (+58.5 ps at
SS, launch clock 349.4 ps, capture clock 310.5 ps after the edge) and the
worst hold path at the scan input of ``status_flags[8]`` (+18.8 ps at FF,
launch clock 210.9 ps, capture clock 246.3 ps), as runs/eco_start_in_config.rst
gives them.

The project's reports on the patched layout:

.. code-block:: text

   insertion     346.0    380.0  PASS  latest spare_16_flop_1/CLK          (SS)
   skew           40.5     60.0  PASS  earliest spare_41_flop_1/CLK
   insertion     275.6    380.0  PASS  latest spare_21_flop_0/CLK          (TT)
   insertion     241.2    380.0  PASS  latest spare_21_flop_0/CLK          (FF)
   PASS  spread 92.8 ps, stage 7 (676.0) to stage 4 (583.2), limit 106.3 ps (15% of 709 ps)
   PASS  SLVT 18.3% of 89564 cells, limit 28%
   scan_chains: 22382 of 22382 scan flops on the chains (2 spare flops in use among them), 250 unused spare flops off them
   scan flops: 22382 pins, arrival 272.2 to 671.8 ps, latest at u_linebuf.chroma_word[1718]$_DFF_P_/SE (slew 109.9 ps)
   PASS  every spare in use drives a load (9 in use)
   PASS  unused spare area 268.7 um2, 1.75% of 15364 um2 of cells (target 1.0% to 2.0%)
   PASS  every pin of the patch meets max timing in func at SS
   PASS  every pin of the patch meets min timing in func at FF
   PASS  every pin of the patch meets max timing in shift at SS
   PASS  every pin of the patch meets min timing in shift at FF
   changed_layers: masks with changed wiring: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 M6
   check_views: PASS

What was not run
----------------

The four-lane build was not built or simulated. ``make mutant-proofs``,
``make workload-power``, ``make spare-trial`` and ``make report-tests`` are
not part of ``make signoff``; ``make report-tests`` passed on the recorded
build. No test pattern set was written for the two changed scan chains. The
memories have typical views only, so their timing at SS and FF, their power
and the IR drop are estimates.
