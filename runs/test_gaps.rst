Test gaps of release 1.1
========================

Pattern writes at a reset edge
------------------------------

Review finding G2 (doc/design_review.rst) left a pattern write at a reset
edge without a directed test. The interface specification (Reset) gives the
outcome. With ``core_rst_n`` low first in cycle F, a pattern write whose high
half was on the pins before cycle F still reaches the pattern memory, and a
beat in cycle F or later has no effect. In the RTL a high half in cycle F-1
sets ``pattern_accept`` in F+1, ahead of the internal reset in F+2, so
``pattern_write`` is high in F+2 and the memory gate opens on that chip
enable. A high half in cycle F reaches ``pattern_accept`` in F+2, when the
internal reset clears ``pattern_write``.

``tests/reset_write/dbf_reset_write_tb.sv`` writes words 37 and 194 in the
blanking after reset, then sends a new word 37 with its high half in F-1 and
a new word 194 with its high half in F, each before a reset at the minimum
length of 2 cycles. Every new word is the complement of the old one. After
each reset it reads all 256 words of the memory model and compares them with
the expected contents. ``make test-reset-write`` runs it on two mutants:
``write_lost.sed`` drops the chip enable of a write in the internal reset, and
``write_landed.sed`` takes the reset off ``pattern_write``.

======================  =================================================  ======  ======
Target                  Result                                             Must    Time
======================  =================================================  ======  ======
``reset-write``         word 37 holds the new word, word 194 the old one    pass    0.8 s
``test-reset-write``    ``pattern write before the reset lost: word 37``    fail    1.3 s
                        ``pattern write in the reset landed: word 194``
======================  =================================================  ======  ======

::

    dbf_reset_write_tb: cycle 22: core_rst_n low for 2 cycles (F = 22)
    dbf_reset_write_tb: cycle 32: high half in cycle F-1: word 37 is 0xfedcba9876543210, 0 of 256 words wrong
    dbf_reset_write_tb: cycle 33: core_rst_n low for 2 cycles (F = 33)
    dbf_reset_write_tb: cycle 43: high half in cycle F: word 194 is 0x5a5a0f0f3c3c9669, 0 of 256 words wrong
    dbf_reset_write_tb: PASS

The design does what the interface states, so no miss is listed. With the
kit's OR-ing memory models the same test fails on the design, because word
37 reads 0xffffffffffffffff, the OR of the old word and its complement, and
on ``write_landed.sed`` word 194 reads the same, so the test could not tell
the design from the mutant. The test was run on the RTL only. High halves in
cycles F+1 and F+2 and resets longer than 2 cycles were not run.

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
