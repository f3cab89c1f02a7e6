Test gaps of release 1.1
========================

Memory models of the four-state and scan shift runs
---------------------------------------------------

The kit's Verilog models of ``fakeram7_256x256`` and ``fakeram_256x64`` write
``wd_in | mem[addr_in]`` instead of ``wd_in``. The workload, activity, gate
and early-write runs have used corrected copies since the power analysis
(runs/power_analysis.rst), but ``scripts/cell_models.sh`` listed the kit's
models as they are, so ``make fourstate`` and ``make scan-shift`` ran with
the OR-ing write.

``scripts/cell_models.sh`` now writes the corrected copies into the model
folder of each run, with the same edit as the other runs, and lists them in
place of the kit's. It fails if the edit finds no OR to remove, which was
seen on a kit copy with the spaces around the OR taken out. Every run that
calls the script gets the corrected models. The runs that make their own
copies still do so and get the same files.

The four targets ran on the release 1.1 final netlist, copied from the
sign-off build, once with the kit's models and once with the corrected
ones:

===================  ==========================================  ==============  =========
Target               Result, with either model set               Must            Time
===================  ==========================================  ==============  =========
``fourstate``        PASS, 452 cycles checked, 0 unknown          pass            2.5 s
``test-fourstate``   unknown control output from cycle 3          fail            2.0 s
``scan-shift``       PASS, 16 chains of 1,398 or 1,399 flops      pass            27 to 35 s
``test-scan-shift``  chain 14 with 132 wrong bits                 fail            5.7 s
===================  ==========================================  ==============  =========

The simulator's output was the same line for line with both model sets,
apart from the folder names::

    dbf_fourstate_tb: 452 cycles checked from cycle 3, 0 with an unknown control output
    dbf_fourstate_tb: 3 status beats (TLAST 001), 0 other beats, 0 cycles with unknown data
    dbf_scan_tb: chain 14 length 1399 inverting     first known output in cycle 1387, 256 bits, 132 wrong  FAIL

Could the OR-ing models have hidden a failure?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write through the kit's model can only set bits. A wrong write is
therefore hidden when the wrong word has no bit outside the stored one, and
in four states an unknown written over a stored 1 reads as 1. Neither case
can reach these two checks. The four-state testbench fails only on an
unknown ``m_axis_tvalid``, ``m_axis_tuser`` or ``m_axis_tlast``, which come
from the frame control and the output registers and never from a memory
word. In scan shift the wrappers hold every chip enable low, so no memory is
read or written. The identical logs of both model sets, bad netlists
included, agree with that, so the OR-ing models hid nothing in these runs.
They would mislead any check of memory contents, which these two runs do not
make.

What was not run
~~~~~~~~~~~~~~~~

The four runs used the final netlist only, not the placed one
(``LAYOUT=placed``). The workload and power runs were not repeated, because
they already used corrected copies.
