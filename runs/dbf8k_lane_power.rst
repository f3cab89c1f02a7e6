Lane block power on the 8K120 workload
======================================

The 8K120 sign-off counts each of the six ``dbf_lane_block`` copies with
1.515 mW at TT, the lane's own power on ``workload_8k120``. That is 0.124 uW
a cell over the lane's 12,212 placed cells. The top's own cells spend
0.766 uW a cell, and the 8K60 lanes spend 4 to 6 mW each. This record shows
where the lane's figure comes from. The figure is right for the workload. The
lane's clock runs in only 14.9% of the workload's cycles, because the lane
gate opens only around output beats and the workload's frame gives output on
16 of its 80 lines. No file of the flow or the sign-off configuration was
changed.

Runs
----

Every figure comes from one of these runs. Runs A and B are the whole
sign-off runs of the RTL freeze at c45c9f6 (runs/dbf8k_signoff.rst, and
runs/signoff.csv). The lane is unchanged since, and its sign-off on the
rebuilt top of release 2.0 gave the same 1.515 mW; the rebuilt top gave
95.15 mW (runs/release_2_0.rst). ``make dbf8k-lane-power`` repeats run D on
the lane's last sign-off folder, and ``make test-dbf8k-lane-power`` runs the
bad input below.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - What
     - Folder or run time
   * - A
     - whole sign-off of the lane (``signoff run
       signoff/dbf_lane_block.toml``), on the final DEF that the build still
       holds (sha256 8e6431c1...)
     - build/signoff/dbf_lane_block.full
   * - B
     - whole sign-off of the top at the freeze (``signoff run
       signoff/dbf8k_top.toml``)
     - build/signoff/dbf8k_top.full at that time
   * - C
     - sign-off of the 8K60 part at release 1.3 (``dbf_top-start_in_config``,
       89.66 mW)
     - build/signoff/full
   * - D
     - ``scripts/lane_power_split.tcl`` on run A, with ``SHARE`` at 0.7326
       and again at 0.4894
     - 1 minute each
   * - E
     - ``scripts/lane_power_split.tcl`` on run C, for ``u_luma_lane[0]``,
       ``u_luma_lane[1]`` and ``u_chroma_lane[0]``
     - 5 to 6 minutes each

The split script reads the same TT libraries, layout, TT parasitics, port
loads and activity as the sign-off's power step, in OpenROAD like that step,
so its groups add up to the sign-off's figure. Repeat D and E from the top of
the checkout:

.. code-block:: sh

   SIGNOFF_DIR=build/signoff/dbf_lane_block.full SHARE=0.7326 \
       openroad -no_splash -no_init -threads 4 -exit scripts/lane_power_split.tcl
   SIGNOFF_DIR=build/signoff/full SCOPE='u_luma_lane[0].' CLOCK='u_gate_luma[0].u_gate.u_cell.GCLK' \
       openroad -no_splash -no_init -threads 4 -exit scripts/lane_power_split.tcl

``CLOCK`` names the lane's clock as the activity file does, the lane's port
in the block and the lane gate's output in the flat 8K60 part. The script
stops with a failure when a register clock pin in its scope has no workload
activity. ``tests/power/test_lane_power_split.sh`` gives it the lane's layout
with the top's activity, which ends at the lane's pins, and expects that
failure:

.. code-block:: text

   lane_power_split: FAIL, 1484 register clock pins in the design have no workload activity
   test_lane_power_split: PASS, the split fails on the top's activity

Lane power on the workload
--------------------------

Run A annotated every pin from the workload (its ``power`` items, and an
empty ``power/unannotated.txt``):

.. code-block:: text

   annotated  100 % (at least 95), of 47733 pins
   total      1.515 mW on the run test=workload_8k120, mode func, corner TT

In the top's run B the lane gates and the lane clock pins carry the same
activity as the lane's own clock in run A (toggles a second and duty, from
``activity/activity.tcl``):

.. code-block:: text

   set "::so::activity(u_gate_luma\[0\].u_gate.u_cell.GCLK)" {4.19071e+08 0.0741755}
   set "::so::activity(u_luma_lane\[0\].u_lane.core_clk)" {4.19071e+08 0.0741755}

Run D splits the figure as follows (mW at TT). The clock network is the
block's own tree of 54 buffers. The logic fed by the inputs lies between the
``taps``, ``centre_copies`` and ``centre_table`` pins and the stage-6
registers, mainly the 32 ring subtractors and range indices.

================================  ======  ========  =========  =======  ======
Group                              Cells  Internal  Switching  Leakage  Total
================================  ======  ========  =========  =======  ======
clock network                         54     0.043      0.108    0.002   0.153
registers                          1,502     0.522      0.093    0.011   0.626
of which register clock pins                 0.379                      0.379
logic fed by the inputs            3,054     0.207      0.194    0.008   0.409
other logic                        7,602     0.129      0.181    0.017   0.327
total                             12,212     0.901      0.576    0.038   1.515
================================  ======  ========  =========  =======  ======

The groups equal the sign-off's own (sequential 0.626, clock 0.153,
combinational 0.736 mW). Clock pins and the tree take 0.532 mW, 35% of the
lane.

Clocked cycles
--------------

``core_clk`` of the lane toggles 4.19071e8 times a second over the 14,007 ns
of the workload, which gives 2,935 edges in 19,756 cycles (14.86%). The
``dbf_frame_ctrl`` register ``lane_enable`` is set in the cycle after any
output beat stands in stages 4 to 11, so a run of output beats opens the gate
for its length plus 7 cycles. Reset also opens it. The count follows exactly:

* 16 output lines, given while input lines 64 to 79 of the 80-line frame
  arrive, each 176 beats at one beat a cycle and 7 cycles to drain, so
  16 x 183 = 2,928 edges,
* 7 edges in and right after reset, while the enable is held set.

The lanes take one beat in every cycle of an output line, since
``LANE_PASSES`` is 1. The 64 lines before them fill the line buffer and give
no output, and the vertical blanking after them is idle, so the lane is
stopped in 85% of the workload. The top's own registers are clocked far
more often. Its buffer gate is open in 80.5% of the cycles of run B.

Comparison with the 8K60 lanes and the top
------------------------------------------

At equal clock edges the 8K120 lane spends what an 8K60 lane spends. An
edge's energy is a group's power times the workload's length over its edges
(14,007 ns and 2,935 edges in run A, 37,455 ns and 25,855 edges in run C).
The lane's clock pins take 1.81 pJ an edge (1.20 fJ a register) against 1.87 pJ in
the 8K60 luma lane, and its tree 0.73 pJ against 0.79 pJ. Everything but the
logic fed by the inputs takes 5.14 pJ an edge, against 4.1 pJ in an 8K60
luma lane, whose lane-half select and table select lie in that logic instead.
Scaled to the 48.9% of clocked cycles of the 8K60 workload, the 8K120 lane
gives 3.98 mW, where an 8K60 luma lane measures 3.96 mW.

==========================================  =======  ======  ======  ========
Block, run                                  Clocked  Power   Cells   uW a
                                            cycles   (mW)            cell
==========================================  =======  ======  ======  ========
8K120 lane, workload_8k120 (A, D)           14.9%    1.515   12,212  0.124
8K120 top, own cells (B)                    80.5%    45.09   58,846  0.766
8K60 luma lane 0, release 1.3 (C, E)        48.9%    3.963   11,107  0.357
8K60 luma lane 1, release 1.3 (C, E)        48.9%    3.959   11,051  0.358
8K60 chroma lane, release 1.3 (C, E)        48.9%    6.169   11,263  0.548
8K120 lane at 48.9% (D, estimate)           48.9%    3.98    12,212  0.326
8K120 lane at the 8K120 rate (D, estimate)  73.3%    5.75    12,212  0.471
==========================================  =======  ======  ======  ========

The top's own figure is run B's 94.88 mW less the six lane copies
(6 x 1.515 mW) and the memories (9.89 mW of Liberty power and the fixed
30.8 mW). The top's clocked share is that of its buffer gate. The 8K60
lanes' cells are those named under each lane, with the clock tree below the
lane's gate. Release 1.0 gave its three lanes 13.26 mW together
(runs/power_analysis.rst), against 14.09 mW for the three lanes of run C.

The lane at the 8K120 rate
--------------------------

In service a stripe has 4,384 lines, of which 4,320 give output, and video
beats fill 78% of the cycles. The lane would then be clocked in
0.78 x 4,320/4,384 x 183/192 = 73.3% of the cycles. Run D scales the
clocked part by that share and keeps the logic fed by the inputs and the
leakage as on the workload, because the taps move on every video beat in
input and output lines alike. That gives 5.75 mW a copy, 34.5 mW for the six
copies, 25.4 mW more than the 9.09 mW that run B counts. This is an estimate
and was not simulated.

The sign-off figure is therefore the lane's mean power on
``workload_8k120``, not its power in a continuous 8K120 stream. The top's
94.88 mW is the same mean, and the IR drop of both levels rests on it. Scaled
by 5.75/1.515, the lane's own worst drop (0.21% on VDD, 0.18% on VSS in run
A) would be about 0.81% and 0.68%, still inside its 1.0% share. The top's
drop at the lane supply pins was not estimated.

Not run
-------

* No sign-off run was made for this record. The figures come from the
  whole runs of both levels at the freeze and of the 8K60 part.
* The lane's power in a continuous stream was not simulated. A power window
  (``from_ns`` and ``to_ns`` under ``[power]``) over the output lines of
  ``workload_8k120`` with 22% idle cycles, or a frame with far more output
  lines, would measure it at both levels.
* Glitch power is left out, as in the sign-off, because the activity comes
  from a run without cell delays.
* Only TT was analysed. The memories have typical models only, so the top's
  figures are estimates.
