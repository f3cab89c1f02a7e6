Release candidate run
=====================

This run was made from a clean checkout of commit 7d41607 with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--record`` at eight threads. It
rebuilt the layout from synthesis to GDS, ran the whole sign-off in both
modes at every corner, the project's reports on the final layout, the
hand-off views and their check. The design files of 7d41607 are those of
b2ba803: RTL of c22d860, the SLVT clock tree (runs/clock_tree.rst) and the
scan enable tree (runs/scan_enable.rst).

The sign-off ended ``SIGNOFF PASS dbf_top: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and every project report passed.
The check of the hand-off views missed one item, so ``make signoff`` ended
with an error, and the item stands in signoff/pending. Because an item is
open, the sign-off was not run with ``--release`` and the block was not
released as 1.0.

Results
-------

The fixed outline column is the run of runs/fixed_outline.rst. Clock figures
of that run counted the port driver. The release column counts from the pin,
as doc/interface.rst defines it (the driver adds 21.2, 13.3 and 9.1 ps).

=====================================  ====================  =====================
Figure                                 Fixed outline         Release candidate
=====================================  ====================  =====================
sign-off verdict                       FAIL, 26 passed       PASS, 28 passed
setup slack, SS                        +10.8 ps              +21.5 ps
hold slack, FF                         +9.2 ps               +9.7 ps
slew over the limit                    28 scan enable pins   none
clock insertion SS / TT / FF           419.4 / 320.9 /       321.7 / 255.9 /
                                       267.5 ps              220.8 ps
clock skew SS / TT / FF                31.6 / 26.6 / 26.8    35.4 / 30.7 / 29.7 ps
stage balance at SS                    133.1 ps (old         70.0 ps
                                       measure)
register copies                        2,941                 2,026
SLVT share                             7.2%                  14.9%
IR drop VDD / VSS                      1.21% / 1.76%         1.44% / 2.03%
power at TT                            163.9 mW              162.4 mW
synthesized cells                      95,862                88,590
placed cells                           110,361               100,582
utilization                            62.9%                 61.4%
DRC, LVS, routing                      pass                  pass
=====================================  ====================  =====================

The utilization fell because the crossbar cut removed 504 register bits and
their select logic, and the outline is fixed by the locked die-area goal.

Power on the sign-off workload at TT (37.45 us, a beat every other cycle),
by group as the sign-off reports it. The memory figure holds the estimates
of the specification, 2.5 mW for each 256x256 macro and 0.8 mW for the
256x64 macro, on top of the macros' own views.

=======================  ========
Group                    mW
=======================  ========
memories                 83.6
registers                44.5
combinational logic      19.9
clock network            14.3
total                    162.4
of it leakage            1.9
=======================  ========

The fanout report counts 9,609 inverters right behind a register output,
9.6% of the 100,482 logic cells. The scan flops have only an inverted
output. Removing them is area and power recovery for after the release, since
no stage needs the time (the stage spread is 70.0 ps).

Report excerpts
---------------

.. code-block:: text

   SIGNOFF PASS dbf_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed

   Clock tree at SS, SS.spef, 23243 sinks, 756 buffers, 6 gates, insertion from the core_clk pin
   port driver    21.2 ps ahead of the pin, not counted, 52.9 ps transition at the pin
   insertion     321.7    380.0  PASS  latest u_linebuf.stage_valid[4]_copy714$_DFF_P_/CLK
   skew           35.4     60.0  PASS  earliest u_frame_ctrl.lane_half[72]$_DFF_P_/CLK

   stage    inputs    timed     period  worst input
   3          4638     4542      617.8  u_linebuf.g_luma_macro[0].u_sram.u_macro/wd_in[25]
   4          4062     4062      627.8  u_linebuf.luma_channel_port[1423]$_DFF_P_/D
   15           69       65      687.8  u_output.m_axis_tdata[57]$_DFF_P_/D
   PASS  spread 70.0 ps, stage 15 (687.8) to stage 3 (617.8), limit 106.3 ps (15% of 709 ps)

   FAIL  setup s_axis_* SS: 68 ports, worst difference -3.55 ps at s_axis_tdata[22] (flat -107.25, model -110.80, allowed 3.0)
   check_views: FAIL (1 items)

Open item
---------

The SS timing model of the hand-off views is 3.55 ps optimistic for the setup
of ``s_axis_tdata[22]`` against the flat timing of the layout, where the check
allows 3.0 ps. At FF the same pin differs by 2.95 ps, and every other port
group at either corner by at most 1.59 ps. The model takes each port's net as
a lumped capacitance, and this port's net is long: its first cell
(``rebuffer4110``, a ``BUFx2`` that timing repair put there) lies 83 um from
the pin, where the first cells of its neighbours ``s_axis_tdata[21]`` and
``[40]`` lie about 41 um in. The fix is in the flow, not in the check: keep
a buffer at each input pin, out of the reach of timing repair, so that no
port net is long. It needs a new layout and a new sign-off run, which were
not made.

Earlier clean runs
------------------

Three clean runs before this one were stopped or failed:

* 05735ff: a buffer of the scan enable tree and its output net had the same
  name, and the sign-off's simulator, power and IR steps could not read the
  netlist. The names now differ.
* b766e4c: ``electrical`` failed on 9 pins behind an inverter of ``scan_en``
  that synthesis shared among six memory wrapper gates (480 ps at SS). Each
  gate now has its own copy of the inverter (runs/scan_enable.rst). The run
  was stopped after that result.
* b2ba803: ``rtl`` failed with 10,878 registers reported as different, while
  three sign-off runs shared the machine and one of them was stopped by the
  kernel for lack of memory. The same check alone on the same build passed in
  797 s, and this run, alone on the machine, passed it too. The run was
  stopped after ``electrical`` passed.

Not run: the four-lane build, the sign-off with ``--release``.

The open item was closed in the release 1.0 run (runs/release_1_0.rst), with
a buffer held at each input pin.
