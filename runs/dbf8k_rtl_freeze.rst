8K120 RTL freeze
================

The 8K120 part's RTL is frozen at commit c45c9f6, the last commit that
changed its sources. Later RTL changes need a reason from a report, a review
finding or a failing test. The part reads its own files in rtl/dbf8k/, the
shared files of rtl/ as the 8K60 part has them, and ``dbf_frame_ctrl`` and
``dbf_output`` of release 1.3, which the build makes by applying
eco/start_in_config/rtl.diff to a copy.

=============================  ==================================================
File                           Content
=============================  ==================================================
rtl/dbf8k/dbf_pkg.sv           package values: four luma lanes, nine flags
rtl/dbf8k/dbf8k_top.sv         top with six lane blocks and the class-table
                               select
rtl/dbf8k/dbf_lane_block.sv    hardened lane, centre sample on four ports, scan
                               ports declared
rtl/dbf8k/dbf_linebuf.sv       line buffer with the spare write word
=============================  ==================================================

Changes before the freeze
-------------------------

The first RTL (commit b7d00fa) instantiated the 8K60 part's units at four
lanes, with the lane as ``dbf_lane_block``. One change followed, at commit
c45c9f6, for a failing test. A full line followed at once by five or more
lines of one or two beats in one group of eight lines lost word 30 of the
full line at four lanes: every cycle read the macro, so the word never had a
write slot, and word 31 loaded the write buffer while it was still full. The
derivative's line buffer keeps a spare write word, and no longer issues a
classifier read whose word the next line's beat 0 makes useless (which also
removes the conflict of review finding C10). The specification gives the
argument (doc/specification_8k120.rst, Write starvation). The shared
rtl/dbf_linebuf.sv is unchanged, so the 8K60 part still rebuilds from it.

===========================  ======================  ======================
Figure                       Shared line buffer      c45c9f6
===========================  ======================  ======================
``short_lines_write``        fails (beat 164)        passes
``short_lines_random``       fails (beat 3,091)      passes
50 stress seeds              50 fail                 50 pass
line buffer cells            21,003                  22,390
all levels, lane as RTL      104,780 cells           106,062 cells
===========================  ======================  ======================

Function at the freeze
----------------------

The sign-off command's function checks of ``dbf8k_top`` on c45c9f6 with the
bench of commit acffa2a (twelve runs) gave:

===========================  ====================================================
Check                        Result
===========================  ====================================================
bench                        12 runs pass, latency 14 on every beat,
                             ``line_cycles`` 192, ``luma_lanes`` 4
coverage, lines              99.4% (1,271 of 1,279)
coverage, branches           98.9% (751 of 759)
mutants                      29 of 30, and 18 of 20 in control logic
===========================  ====================================================

The three survivors each have a test or proof of their own. Survivor 28 (the
early-write cancel of macro 6) fails ``make dbf8k-early-write``. Survivor 98
(the reset of the spare word's valid bit stuck off) cannot be seen from the
pins after a reset of two cycles or more, because the spare empties into a
row that the next frame writes before it reads it. ``make dbf8k-reset-spare``
catches it from a power-up state with the spare full and the buffer clock
stopped, with a monitor on the memory ports. Survivor 107 (the dither
group load) is proved to change no output by ``make dbf8k-mutant-proofs``,
as on the 8K60 part. The lines and branches left uncovered are entries of
the reciprocal table and the early-cancel branch of the line buffer.

Outline
-------

The top's outline is fixed at the freeze as 419.04 x 209.52 um (776 rows of
0.27 um and 7,760 sites of 0.054 um), written as numbers in
flow/dbf8k_top/floorplan.tcl and in the specification. It holds the content
of the routed layout of c45c9f6 at 63%: the standard cells of the top, six
copies of the lane block's cells and the 13 memories. The height is 97 steps
of the 2.16 um grid on which the lane blocks stand (review finding V3). The
sign-off configuration held the die area as a goal at this freeze; the locked
limits of the part now hold it (goal ``die_area_um2``, 87,797 to 87,798 um2).

Change after the freeze
-----------------------

The RTL was changed once after the freeze, at commit 57ac481, for the one
open item of the freeze sign-off (runs/dbf8k_signoff.rst). The part is frozen
again at 57ac481.

The ``rtl`` check of the freeze run compared the final netlist with the RTL
and found the 180 ``centre_copies`` pins of the six lane copies different in
cycle 0 of its random runs. Review finding D1 gave each centre port a
register of its own, but the RTL tied the three ports of a lane to the
window's centre register, and the flow's ``register_copies.tcl`` made the 180
copies in the layout. The RTL had no register to pair them with, so the
random runs started them from their own state. The part now has its own
window (rtl/dbf8k/dbf_window.sv) with three copies of each lane's centre
register, loaded as that register is, and the top wires each centre copy
port to its own copy. Synthesis keeps them as written, and the flow finds each
one by its name (``luma_copy_store`` and ``chroma_copy_store``) and its pin,
and places it 1.5 um outside the block edge at that pin. The shared
rtl/dbf_window.sv is unchanged, so the 8K60 part still rebuilds from it.

The same run left four points undecided, ``u_linebuf.early_address[1]`` to
``[4]``, resting on the random runs. An early write takes word 0 or 1 of its
line, so these four bits only ever loaded zero: the synthesized register
loads ``stage_word[3]`` bits 1 to 4 under ``early_complete``, which holds
only while those bits are zero, and otherwise holds its value. The check's
files do not say why it left them open: its last proof step (ABC) proved
every point that it was given, and its remaining AIG has no gate, so the four
were set aside before that step. Registers that only ever load zero after an
unknown start are the structure most likely to defeat its pairing of
registers, so the line buffer now holds only the line bits and the word's
lowest bit (``early_line``, ``early_word``), and the address's other bits are
constant zeros. These registers are gone from both sides, and the rerun
proved every point.

===============================  =====================  =====================
Figure                           Freeze, c45c9f6        57ac481
===============================  =====================  =====================
``rtl`` registers proved         18,364 of 18,368       18,401 of 18,401
undecided points                 4                      0
``rtl`` random runs              180 differences        none needed
top synthesized cells            41,995                 42,242
top registers                    18,144                 18,342
top placed cells                 58,846                 59,380
bench, both levels               12 runs pass           12 runs pass
coverage, lines and branches     99.4%, 98.9%           99.4%, 98.9%
mutants                          29 of 30, 18 of 20     29 of 30, 18 of 20
===============================  =====================  =====================

The figures of 57ac481 come from the whole sign-off of the rebuilt top
(``SIGNOFF PASS``, 30 checks) and from ``make dbf8k-function``; the three
surviving mutants are those of the freeze (28, 98 and 107, now at lines 295,
231 and 92), and ``make dbf8k-early-write``, ``dbf8k-reset-spare`` and
``dbf8k-mutant-proofs`` still catch or prove them, each with its bad input
failing.

Power change after release 2.0
------------------------------

The RTL was changed a second time after the freeze, at commit b35793d, to
recover power at the sustained rate (runs/dbf8k_sustained_power.rst and
runs/dbf8k_power_recovery.rst). The part is frozen again at b35793d. The
change touches only the part's own files (rtl/dbf8k/dbf8k_top.sv,
dbf_linebuf.sv and dbf_window.sv); the shared files in rtl/ and the lane
block are unchanged.

The sustained split showed the advance clock running in every cycle of the
window for the window's 6,552 registers and the 3,360 stream word registers,
and the buffer and configuration clocks running in every beat for registers
that load once in twelve beats or only in blanking. Each fix therefore gives
its registers a clock that runs only as they load (doc/specification_8k120.rst,
Clock gates of the 8K120 part):

* the configuration gate opens in reset and behind configuration and
  start-of-frame beats, instead of behind every input beat,
* each stream word is held on a gate of its own, and a one-hot position on
  the advance clock picks the group that the beat takes,
* the window rows two to four groups from the centre hold the delay between
  taps in rings of 2R - 1 slots, and only the slot being written is clocked,
* the chroma write word, the spare word, the early word and the early
  collect are clocked only as they load.

Every output and every memory pin behaves as at the freeze. The review of the
change (findings K1 to K9 of doc/design_review.rst) worked idle cycles,
back-to-back beats, a beat after reset, a reset in mid-line, a configuration
switch, a status packet, short lines and scan shift through it, and
``tests/dbf8k/review_clock_gates.sh`` runs the changed top beside the
freeze's top on the same stimulus for 61,728 cycles: no output or memory pin
differs, the settings differ in one cycle inside a reset, and the window's
taps differ only at beats that no output reads, after a reset or scan shift.
``make dbf8k-gate-compare`` runs it, and ``make test-dbf8k-gate-compare``
shows it failing when the configuration gate is cut one stage short. The
latency stays 14 cycles and constant.

===============================  =====================  =====================
Figure                           57ac481                b35793d
===============================  =====================  =====================
``rtl`` registers proved         18,401 of 18,401       18,798 of 18,798
top synthesized cells            42,242                 40,925
top registers, final             18,623                 18,860
top placed cells                 59,380                 66,321
clock gates at the top           24                     74
bench, both levels               12 runs pass           12 runs pass
coverage, lines and branches     99.4%, 98.9%           99.4%, 98.9%
mutants                          29 of 30, 18 of 20     28 of 30, 18 of 20
power at TT, sustained window    151.3 mW               135.3 mW
===============================  =====================  =====================

The figures of b35793d come from the whole sign-off of the rebuilt top
(``SIGNOFF PASS``, 29 checks, with the lane run in the sustained window). The
mutation draw gained one survivor in the new lines, mutant 13
(``config_load_enable`` stuck at 1), which leaves the configuration gate open
and changes no output. ``make dbf8k-gate-compare`` now counts the gate's open
cycles and fails on one that no configuration beat, start of frame or reset
explains, and ``make test-dbf8k-gate-compare`` shows it failing on that
mutant. The others are the freeze's three (now 29, 100 and 107), which the
directed tests and the proof still catch.
