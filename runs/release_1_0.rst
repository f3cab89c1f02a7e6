Release 1.0 run
===============

This run was made from a clean checkout of commit e1cac46 with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` at eight threads. It
rebuilt the layout from synthesis to GDS, ran the whole sign-off with the
release bars in both modes at every corner, the project's reports on the final
layout, the hand-off views and their check. The RTL is that of commit c22d860
(runs/rtl_freeze.rst).

The sign-off ended ``SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with the release bars (``release`` is true
in its report.json). Its ``record`` check passed all 19 items against
runs/signoff.csv, and the final DEF was the same file, byte for byte, as that
of the recorded run. Every project report passed, ``make views`` wrote all
13 views, and ``make check-views`` passed, so ``make signoff`` ended without
an error. The run took 74 minutes, from 23:20 to 00:34 UTC. The block is
released as 1.0 at commit e1cac46.

Changes since the release candidate
-----------------------------------

The release candidate (runs/release.rst) passed the sign-off, but the check
of the hand-off views found the SS timing model 3.55 ps optimistic for the
setup of ``s_axis_tdata[22]``, whose first cell lay 83 um from the pin. Three
commits followed:

* fc40a2f: the repair stage puts a ``BUFx4`` at every input pin but
  ``core_clk`` and ``scan_en``, moves the three ports whose only load was a
  buffer far in (up to 83 um) to the pin, and keeps the port nets and these
  buffers out of timing repair. 85 inputs have such a buffer.
* 0606b2e: the Makefile's DEF and netlist rules got an empty recipe. A stage
  restarted in place wrote a new DEF, but make kept its old date and did not
  stream the new GDS. Clean builds, such as this one, were not affected.
* 9be7bb7 (with 5f09872): a new project report, ``shift-power``, gives the
  power of the scan shift mode at TT from the activity of the scan shift
  simulation.

Before this run the same layout was made by restarting the flow at the
repair stage on the candidate's build, and signed off with ``--record``
(SIGNOFF PASS, 28 passed). Its figures are in runs/signoff.csv, and this run's
``record`` check compares with them.

Results
-------

=====================================  =====================  =====================
Figure                                 Release candidate      Release 1.0
=====================================  =====================  =====================
sign-off verdict                       PASS, 28 passed        PASS, 29 passed
setup slack, SS                        +21.5 ps               +16.4 ps
hold slack, FF                         +9.7 ps                +5.3 ps
worst slew, both modes, SS             250.7 ps               246.5 ps
clock insertion SS / TT / FF           321.7 / 255.9 /        330.0 / 265.3 /
                                       220.8 ps               232.1 ps
clock skew SS / TT / FF                35.4 / 30.7 / 29.7     30.8 / 25.4 / 28.4 ps
stage balance at SS                    70.0 ps                88.5 ps
register copies                        2,026                  2,026
SLVT share                             14.9%                  17.5%
IR drop VDD / VSS                      1.44% / 2.03%          1.32% / 1.83%
power at TT, func                      162.4 mW               163.1 mW
power at TT, shift                     not measured           15.8 mW
synthesized cells                      88,590                 88,590
placed cells                           100,582                100,740
utilization                            61.4%                  61.5%
DRC, LVS, routing                      pass                   pass
views against flat timing, worst       3.55 ps (FAIL)         1.05 ps
=====================================  =====================  =====================

The input buffers added 82 cells and changed the repair that followed, so
the layout differs in detail. Setup lost 5.1 ps and hold 4.4 ps of slack, and the
clock insertion at SS rose by 8.3 ps. Every figure is within its limit.

Hand-off views
--------------

``make check-views`` compared each port group of the timing models with the
flat timing of the layout at SS and FF. The worst difference of each kind:

=================================  ==========  ==========  ===========
Arc                                SS          FF          Allowed
=================================  ==========  ==========  ===========
setup at the inputs                +0.58 ps    +0.49 ps    3.0 ps
hold at the inputs                 -0.71 ps    -0.60 ps    3.0 ps
clock to output, max               +0.99 ps    +1.05 ps    3.0 ps
clock to output, min               +0.33 ps    +0.46 ps    3.0 ps
=================================  ==========  ==========  ===========

A positive setup difference means the model asks for more setup than the
layout needs, and a negative hold difference that it asks for less hold.
On the same build, ``make test-check-views`` fed the check an abstract with
``core_clk`` moved by 1 um and an SS model with the setup of ``core_rst_n``
30 ps shorter, and ``make test-shift-power`` fed the shift power report a
dump whose net names match none of the layout's. Each failed as it must. The abstract, the netlist, the SPEF, the SDC, the clone list
and the stage-balance report agreed with the layout and the sign-off run.

Power
-----

Power on the sign-off workload at TT (37.45 us, a beat every other cycle) in
the ``func`` mode, by group as the sign-off reports it, and in the ``shift``
mode by the project's report, on the last 256 cycles of the scan shift
simulation at 100 MHz with random bits on every chain. The memory figure of
``func`` holds the estimates of the specification, 2.5 mW for each 256x256
macro and 0.8 mW for the 256x64 macro, on top of the macros' own views; in
``shift`` the memories are disabled and only their views count.

=======================  ========  ========
Group                    func, mW  shift, mW
=======================  ========  ========
memories                 83.6      5.2
registers                44.9      5.4
combinational logic      20.1      4.0
clock network            14.6      1.2
total                    163.1     15.8
of it leakage            1.9       1.9
=======================  ========  ========

Neither figure holds glitch power, as both simulations have no cell delays.

Report excerpts
---------------

.. code-block:: text

   SIGNOFF PASS dbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1855 s
   PASS  electrical   13 of 13 items passed, 1835 s
   PASS  lvs          7 of 7 items passed, 1961 s

   insertion     330.0    380.0  PASS  latest u_linebuf.luma_word[967]$_DFFE_PP_/CLK
   skew           30.8     60.0  PASS  earliest u_dither.luma_entry[163]$_DFFE_PP_/CLK
   PASS  spread 88.5 ps, stage 15 (692.9) to stage 5 (604.3), limit 106.3 ps (15% of 709 ps)
   PASS  SLVT 17.5% of 100740 cells, limit 28%
   note: 9671 inverters right behind a register output, 9.6% of 100640 cells
   shift_power: 15.82 mW at TT

   PASS  setup s_axis_* SS: 68 ports, worst difference +0.58 ps at s_axis_tdata[61] (flat -40.34, model -39.76, allowed 3.0)
   PASS  clock-to-output max scan_out* FF: 16 ports, worst difference +1.05 ps at scan_out[12] (flat 343.82, model 344.87, allowed 3.0)
   check_views: PASS

Not run: the four-lane build.
