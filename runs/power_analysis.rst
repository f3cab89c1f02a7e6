Power analysis of release 1.0
=============================

Release 1.0 (commit e1cac46) uses 163.1 mW at TT on the workload, as the
sign-off reports it. This record splits that figure by unit and by kind of
power, measures how often each pipeline stage and memory is clocked without
work, and estimates what five changes would save. The design was not changed.
Every figure comes from the release build and sign-off run, or from the runs
named below on a worktree of commit e1cac46.

You can repeat the analysis with these commands, from the top of a checkout
of e1cac46 with the new files added and ``build`` pointing at an empty folder:

.. code-block:: sh

   tests/power/run_activity.sh build/activity
   python3 scripts/activity_shares.py --activity build/activity/activity.txt
   SIGNOFF_DIR=/var/cache/dbf-rel4/signoff/full OUT=build/power/register_power.tsv \
       openroad -no_splash -threads 4 -exit scripts/register_power.tcl
   python3 scripts/power_units.py --registers build/power/register_power.tsv --out build/power
   python3 scripts/register_inverters.py --out build/power
   python3 scripts/hold_muxes.py
   python3 scripts/power_fixes.py --hold-select-mw 11.59

The scripts read the final netlist (``final/dbf_top.v``) of the release
build, and the sign-off's ``power/instances.tsv``, layout, TT parasitics and
``activity/activity.tcl``.

Inputs and method
-----------------

``power/instances.tsv`` holds each instance's internal, switching and
leakage power from the sign-off's power step. Its instances add up to
132.3 mW. The sign-off adds fixed estimates of 2.5 mW per 256x256 macro and
0.8 mW for the 256x64 macro (30.8 mW), which gives the 163.1 mW of the
report.

``scripts/power_units.py`` gives each instance a unit by its name. Cells
that repair and hold fixing inserted (``rebuffer*``, ``hold*``,
``load_slew*``) take the unit of the cell that drives them. The clock network
is traced from ``core_clk`` through buffers, inverters and clock gates, and
gives 766 cells on 767 nets. The normalizer (``dbf_recip``) is flattened into
each lane, so lane logic is split by the register that its output reaches
first.

``scripts/register_power.tcl`` splits register and memory internal power into
the clock pin part and the rest. It loads the same libraries, layout, TT
parasitics and activity as the sign-off's power step. It then sets the
activity of every pin of every register, clock gate and memory to zero, except
the clock pin, keeping each pin's duty for the conditional tables, and reads
the internal power again. The run took about 8 minutes.

.. code-block:: text

   register_power: 23249 registers, clock gates and memories
   register_power: 99340 pins without activity
   power_units: 766 clock tree cells on 767 clock nets
   power_units: 132.34 mW in the instances, 163.14 mW with the fixed memory estimates

The fakeram ``clk`` pin has an internal energy of 1.345 pJ on every edge,
whatever ``ce_in`` is. At 1.41 GHz that is 3.79 mW per macro, rising and
falling edges together, and 49.3 mW for the 13 macros. The run without data
activity gives the same figure.

Power by unit and group
-----------------------

All figures are in mW at TT on the workload (``power_units.py``).

=========================================  =========  =========  =========  ======  =========  =======  ========  =======  =======
Unit                                       Register   Register   Register   Logic   Memory     Memory,  Memory    Clock    Total
                                           clock pin  internal,  output,            clock pin  rest     fixed     network
                                                      rest       leakage                                estimate
=========================================  =========  =========  =========  ======  =========  =======  ========  =======  =======
input and configuration                         2.98       0.50       0.24    1.60                                            5.33
classifier                                      0.73       0.09       0.06    0.40                                            1.27
line buffer read path and crossbar             14.41       3.16       3.82    6.87                                           28.26
window                                         10.18       0.94       0.57    3.91                                           15.60
lanes, taps and weights (stages 6 to 8)         3.25       1.20       0.91    5.75                                           11.10
lanes, weighted sum (``sum_9``)                 0.05       0.03       0.01    0.11                                            0.20
lanes, reciprocal (``dbf_recip``)               0.07       0.03       0.01    0.40                                            0.51
lanes, product (stages 10 to 13)                0.42       0.20       0.10    0.73                                            1.45
dither (without its macro)                      0.67       0.01       0.00    0.05                                            0.73
output                                          0.16       0.04       0.02    0.31                                            0.52
memories                                                                                49.32     3.46     30.80             83.58
clock tree                                                                                                          14.57    14.57
total                                          32.92       6.20       5.75   20.12      49.32     3.46     30.80    14.57   163.14
=========================================  =========  =========  =========  ======  =========  =======  ========  =======  =======

The groups agree with the sign-off's report: registers 44.87 mW (32.92 +
6.20 + 5.75), logic 20.12, memories 83.58 and clock 14.57. Nearly three quarters of
the register power (32.9 of 44.9 mW) is spent by clock pins, and the clock pin
of the macros is 49.3 of their 52.8 mW of Liberty power. Clock pins of
registers and macros and the clock network together make 96.8 mW, 59% of the
block.

The line buffer read path contains the largest register groups
(``register_groups.tsv`` from ``power_units.py``, leaf clock buffers shared
out by sink count):

==================================  =========  ==============  ==========  ===========
Register group                      Registers  Clock pin (mW)  Total (mW)  Leaf clock
                                                                           (mW)
==================================  =========  ==============  ==========  ===========
``u_window`` ``luma_line``               4200            6.72        7.82         2.29
``stage_valid`` with its copies          1039            1.61        6.88         0.58
``u_window`` ``chroma_line``             2100            3.34        3.75         1.12
``luma_channel_port``                    1932            3.27        3.67         1.34
``chroma_word``                          1760            2.86        3.13         0.98
``luma_word``                            1600            2.59        3.00         0.99
``chroma_channel_port``                   492            0.82        1.04         0.32
line buffer write path                   1396            2.18        2.42         0.79
``u_config`` registers                   1826            1.68        1.68         0.61
==================================  =========  ==============  ==========  ===========

The ``stage_valid`` copies are costly for their fan-out, not their clock.
They drive the hold gates of 9,764 window, stream word and class word
registers (``hold_muxes.py``):

.. code-block:: text

   hold_muxes: 9764 hold gates selected by stage_valid, 0.581 mW ({'OAI22x1': 5519, 'OA331x1': 1942, 'AO32x1': 1717, 'OAI21x1': 298})
   hold_muxes: 1267 buffers and inverters on the selects, 4.683 mW
   hold_muxes: 952 stage_valid registers drive them, 6.328 mW

Stage activity
--------------

``tests/power/dbf_activity_monitor.sv`` is bound into ``dbf_top`` and reads
the design through ``dbf_tb.dut``. It counts, in every cycle out of reset,
the clock gate enables, the beats that each stage register loads, the channel
registers that take read data, and every macro access by cause. The locked
testbench runs ``+test=workload`` around it (``tests/power/run_activity.sh``),
and the run passed all 12,675 beats.

.. code-block:: text

   dbf_tb: workload: 52827 cycles, 12675 of 12675 beats checked, 0 failures
   BENCH PASS
   run_activity: 146 counter rows in /var/cache/dbf-power/activity/activity.txt

Cycles are sorted by the frame state of ``u_frame_ctrl``. Lines 0 to 63 of a
frame are input lines, whose beats fill the line buffer but give no output.
The workload holds 597 cycles of blanking (1.1%), 24,574 cycles of input
lines and 27,648 cycles of output lines. Its lines follow each other at 384
cycles, so the blanking is the configuration packet before the frame and the
idle cycles after it. The blanking shares rest on few cycles.

The table gives the cycles in which a register group is clocked but loads no
beat, in percent of all cycles of each kind. The first two rows give the
cycles in which the gates are open (``activity_shares.py``). A stage
register loads a beat when the stage before it holds one. The lanes count
their two passes of each output beat.

======================================================  ============  ============  ============  ============
Registers                                               Blanking      Input lines   Output lines  All
======================================================  ============  ============  ============  ============
buffer clock gate open (``buffer_enable``)              91.6          100           100           99.9
lane clock gates open (``lane_enable``)                 2.2           0             93.4          48.9
line buffer stages 3 to 9 (``stage_valid`` and fields)  91.0 to 91.5  50.0          50.0          50.5
window, stream and class words (``stage_valid[4]``)     91.3          50.0          50.0          50.5
classifier (beat at stage 5)                            90.5          50.0          50.0          50.5
luma channel registers, ports 0 and 1 (free clock)      100           87.5          86.1 to 88.9  86.9 to 88.4
luma channel registers, port 2                          100           95.8          95.4 to 96.3  95.6 to 96.1
luma channel registers, port 3                          100           91.7 to 91.8  91.6 to 91.8  91.8
chroma channel registers, ports 0 and 1                 100           83.3          83.3          83.5
channel registers, no macro read in the cycle before    100           66.8          66.7          67.1
lane stages 1 to 8 (stages 6 to 13)                     0.2 to 1.3    0             1.8           1.0
======================================================  ============  ============  ============  ============

At two lanes a beat arrives every other cycle, so every register on the
buffer clock idles in half the cycles of a line. The lane gates open only
around output beats, and the lanes then work in 98% of their clocked cycles.
The channel registers run on the free clock and take read data in a third of
the cycles at most. In the other cycles their selects are zero and they load
zero.

Memory accesses
---------------

The macro clock runs in every cycle. The table gives the cycles with ``ce``
high as a share of the cycles of each kind, and the causes (``activity_shares.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 10 32

   * - Macro
     - Input lines: ce, read, write (%)
     - Output lines: ce, read, write (%)
     - Blanking: ce (%)
     - Accesses in a line
   * - ``g_luma_macro[0]``
     - 10.5, 9.4, 1.1
     - 12.0, 10.1, 2.0
     - 0.2
     - stream read 8.3%, classifier read 1.0 to 1.7%, full write 1.0 to
       1.8%, early write 0.1%
   * - ``g_luma_macro[1]`` to ``[6]``
     - 10.5, 9.4, 1.1
     - 10.2, 9.3, 1.0
     - 0
     - stream read 8.3%, classifier read and full write 0.9 to 1.0% each,
       early write 0.1%
   * - ``g_luma_macro[7]``
     - 10.3, 9.2, 1.1
     - 10.4, 9.4, 1.0
     - 0
     - the same as macros 1 to 6
   * - ``g_chroma_macro[0]``
     - 9.4, 8.3, 1.0
     - 9.7, 8.3, 1.4
     - 0.2
     - stream read 8.3%, write 1.0 to 1.4%
   * - ``g_chroma_macro[1]`` to ``[3]``
     - 9.4, 8.3, 1.0
     - 9.3, 8.3, 0.9
     - 0
     - stream read 8.3%, write 0.9 to 1.0%
   * - ``u_dither.u_pattern``
     - 0
     - 22.9, 22.9, 0
     - 42.7
     - dither read in output lines, configuration write in blanking

Every access serves a beat or a configuration load. Each stream read feeds
one tap row of the window, each classifier read the line above, and each
write stores a finished word. The dither pattern is read on two beats of
every four in output lines and written only by configuration packets. A luma
macro is enabled in 10 to 12% of the cycles, a chroma macro in 9 to 10% and
the pattern macro in 12.5% over the workload, while its clock pin spends
3.79 mW on every cycle.

Inverters behind register outputs
---------------------------------

ASAP7's scan flops have only a QN output, so synthesis puts an inverter
behind a register wherever the true value is needed. ``register_inverters.py``
finds 9,671 inverters whose input is the QN pin of an ``SDFH`` flop, the
release count, and sorts them by their loads:

=====================================================  =====  ==========
Loads of the inverter                                  Cells  Power (mW)
=====================================================  =====  ==========
register D or SI pins only                               450       0.019
memory pins                                               67       0.036
ports                                                     68       0.051
logic, and the QN net also feeds logic                  5508       3.583
logic only, the QN net feeds no logic                   3458       0.859
registers and logic                                      120       0.033
total                                                   9671       4.582
=====================================================  =====  ==========

The ``stage_valid`` copies hold 1,002 of them and 3.32 mW, because each
copy's inverter drives the hold gates of about ten registers. The other large
groups are the window lines (``luma_line`` 950, ``chroma_line`` 370), the lane
tap indices (``index_6``, 744), ``luma_word`` (347), the lane ``table_6``
(399) and the configuration tables and shadows (256 each), whose inverters
use almost no power.

Savings
-------

``power_fixes.py`` computes each saving from the tables above. A clock pin
or leaf clock buffer is assumed to spend its energy only on the edges that
reach it, so a gate saves that power in the share of cycles in which it
closes. A new clock gate costs about 0.003 mW, as the six gates of the
release do, and is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Change
     - Saving (mW)
     - Assumption
   * - a. a clock gate for each macro, enabled by its ``ce``
     - 44.6
     - The clock pin energy (3.79 mW per macro) and the macro's share of its
       leaf clock buffer are spent only in access cycles (9 to 12%).
   * - b. a clock gate on the beat at stage 4 (``buffer_enable &
       stage_valid[4]``) for the window, stream words and class words, without
       their hold gates and ``stage_valid`` copies
     - 22.3
     - Clock pins and leaf buffers of 9,764 registers (21.1 mW) idle in 50.5%
       of cycles, plus the hold gates (0.6 mW), their select buffers and
       inverters (4.7 mW) and 952 ``stage_valid`` copies (6.3 mW).
   * - c. a clock gate for the channel registers, enabled by a macro read in
       the cycle before
     - 3.9
     - Clock pins and leaf buffers (5.75 mW) idle in 67.1% of cycles.
   * - d. registers stored inverted where a QN flop feeds an inverter
     - 0.9
     - The 3,908 inverters with only register or only logic loads go. The
       5,508 whose QN net also feeds logic stay.
   * - e. clock gates on the load enables of the line buffer write path and
       stage fields
     - 2.8
     - Stage fields and collect registers idle in 50.5% of cycles, the write
       words in 92 to 96%, the early words in 99.9%.

.. code-block:: text

   power_fixes: a. memory clock gates 44.59 mW
   power_fixes: b. beat gate 22.26 mW (21.13 mW clock pins and leaves x 0.505 idle + 11.59 mW hold gates and selects)
   power_fixes: c. channel gate 3.86 mW (5.75 mW x 0.671 idle); data part of the channel registers 0.62 mW
   power_fixes: d. register polarity 0.88 mW
   power_fixes: e. write path and stage fields gated on their loads 2.83 mW

The savings overlap only a little. Part of d (the ``stage_valid`` inverters
with logic loads only) goes with b. Change a rests on the fakeram Liberty
model, whose clock pin energy does not depend on ``ce_in``. A real SRAM
spends less on idle edges, so a is an estimate, and the fixed 30.8 mW that
the limits add does not change. Change c also stops the channel registers
from loading zero between reads, which removes toggles of the second crossbar
level and the stream word inputs that are not counted here. A gate on each
port's own select, rather than on any read, would idle the luma ports in 86
to 96% of cycles and save about 1.3 mW more. The configuration registers are
clocked in 50.5% of cycles by ``in_valid`` but load only in configuration
packets; gating them on those would save about 1.1 mW.

What was not measured
---------------------

No change was built, so the savings are estimates from the release layout's
power and the RTL counts. A real gate changes the clock tree, the repair and
the placement, and the new enables add logic that is not counted. The hold
gates are assumed to go entirely, although a gate that also selects between
load and shift stays as a simpler cell. The power comes from the sign-off's
gate-level activity, while the shares come from the RTL simulation of the same
test. Only TT was analysed. The workload has little blanking, so the blanking
figures rest on 597 cycles.

The kit's Verilog memory models write ``wd_in | mem[addr_in]`` instead of
``wd_in``. With them the workload failed at beat 1408 with luma values off by
one, in the simulator and in Verilator. ``run_activity.sh`` makes corrected
copies in its build folder. ``scripts/cell_models.sh`` lists the kit's
models as they are, which matters only to the four-state reset run, because
that run checks for unknown values and not for data.
