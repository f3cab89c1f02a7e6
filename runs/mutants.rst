Mutation runs
=============

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic, and runs the seven testbench runs on each. Both
runs below drew the same mutants.

=====================  ==========  ==========  ==========  =====================================
Run                    All (30)    Control     Survivors   Cases
=====================  ==========  ==========  ==========  =====================================
cases of 8dc325b       26 caught   16 caught   4           238,661 stimulus cycles
sharpened cases        29 caught   19 caught   2           242,189 stimulus cycles
=====================  ==========  ==========  ==========  =====================================

The bars are 26 of 30 and 14 of 20 (``mutants_percent`` and
``control_mutants_percent``), so both runs pass. Each survivor of the first
run got a better test, and two of them could then be caught:

* ``dbf_config.sv:94``, ``packet_active`` stuck at 0. The run ``frames`` now
  leaves a packet open across the start of a line, so that its later beats
  must still be applied, and the run ``errors`` ends a packet that began
  inside a line after that line has closed, so that its last beat must stay
  dropped.
* ``dbf_linebuf.sv:260``, ``luma_write_busy`` stuck at 1 in the early-write
  grant. The run ``errors`` now has eleven frames of two 6-beat lines, with 2
  to 12 idle cycles between the lines and flat levels that alternate between
  frames, so that a stale word of the line above changes the class counts.

Two survivors change no output under any input:

* ``dbf_frame_ctrl.sv:278``, bit 4 of ``packet_hold - 1`` inverted. The
  counter is only ever loaded with 18, and only its zero state is used. The
  mutated counter steps 18, 1, 16, 31, 14, ..., 2, 17, 0, so it also reaches
  zero after exactly 18 steps and is nonzero before. The run ``errors`` ends
  frames exactly E+L+3 and E+L+4 cycles after a sent packet, which catches a
  wrong load value but cannot catch this mutant.
* ``dbf_dither.sv:92``, the read condition of ``loaded_group`` inverted. The
  group is used only in the cycle after a read, when the mutated register
  holds the group of the previous taken beat. A read needs beat j >= 14 with j
  mod 4 = 2 or 3, and the previous taken beat of the line is then j-1, in the
  same group of four. Idle cycles do not change the beat index, so gaps cannot
  separate the two.

You can rerun both claims with ``make mutant-proofs``, which is not part of
CI and takes about 3 minutes. It applies each mutation with sed to a copy of
the module in the build folder (the edits are in proofs/) and proves with the
SBY flow and ABC's PDR engine that the copy and the design drive equal values
on every output port in every cycle after the first, for any inputs. Both
proofs are unbounded. The frame control is compared whole. The dither unit is
compared with its beats taken from the real frame control, and with the
pattern memory replaced by free read data that the two copies share. The same
proof checks that both copies give the memory equal inputs in every cycle, so
equal read data stands for equal contents. Reset is asserted in the first
cycle and is free after it, and the dither proof has separate frame and
dither resets.

``make test-mutant-proofs`` runs the same harnesses on two mutants of the
same lines that do change the outputs (bit 0 of the decrement inverted, and
the group of the current beat loaded instead of the next one). Each must fail
with a counterexample, and the target takes about 12 seconds.

=====================================  =======================  ====================  ===========
Mutant                                 Target                   Result                Time
=====================================  =======================  ====================  ===========
``dbf_frame_ctrl.sv:278``, bit 4       ``mutant-proofs``        proved                46 to 92 s
``dbf_dither.sv:92``, read condition   ``mutant-proofs``        proved                125 to 163 s
``dbf_frame_ctrl.sv:278``, bit 0       ``test-mutant-proofs``   fails in 12 to 20     6 s
``dbf_dither.sv:92``, current group    ``test-mutant-proofs``   fails in 173 to 261   5 to 6 s
=====================================  =======================  ====================  ===========

The figures are from three or four runs on this machine. The failing cases
give the length of the counterexample in cycles, which changes from run to run.

Both copies start with every register at zero, except the mutated register,
which starts at any value in each copy. Reset clears every control register
in the first cycle, and the registers without reset hold only pixel and
dither data, so any other common start state would change both copies alike.
That step and the counter sequence and beat groups above, which explain why
the proofs pass, are reasoning. The earlier comparison in a scratch copy of
the testbench (476 cycles with a running hold counter and 8,062 group loads,
with no difference) was not kept.

Clock gates and stored polarity
-------------------------------

The RTL of the power recovery (runs/rtl_freeze.rst) changes the drawn
mutants. On commit 9bcd08c the check caught 27 of 30 and 19 of 20, above both
bars, with the two survivors above and two new ones that no output shows:

* ``dbf_clock_gate.sv:9``, the test enable of the channel gate stuck at 1.
  The channel registers are then clocked in every cycle and load zeros
  between reads, which no select passes on. ``make gate-check`` runs the
  workload with a monitor in every clock gate, which fails on any gated edge
  in a cycle whose enable is low and on any missing edge. All 21 gates pass,
  and ``make test-gate-check`` applies this mutant and fails in its first
  cycle.
* ``dbf_linebuf.sv:243``, bit 6 of the early-write cancel stuck at 0 (luma
  macro 6). It can change a macro write. A line that ends after its first
  two words, between lines of one beat in the same macro, holds its early
  write until the full word is on its way, and the mutant then writes the
  early word over the full one and clears its class bits. Every output
  centred on such a short line is undefined in the model, so the bench
  cannot see it. ``make early-write`` runs that case with a monitor of the
  write order and passes on the design, and ``make test-early-write`` fails
  on the mutant (``early write lands over its full word: macro 6 address
  65``).

The sign-off report numbers the channel gate mutant 13 and the early-write
mutant 28. ``make ci`` runs
``gate-check``, ``test-gate-check``, ``early-write`` and ``test-early-write``,
so CI now catches both mutants. The sign-off's own mutation check runs only
the seven testbench runs and still lists 13 and 28 as survivors, beside 22
and 106 (the two proved above).

====================  ======================================  ==========
Target                Result                                  Time
====================  ======================================  ==========
``gate-check``        21 of 21 gates follow their enables     3.5 s
``test-gate-check``   fails in cycle 1 at the channel gate    2.9 s
``early-write``       1 early write of macro 6 dropped        1.0 s
``test-early-write``  fails at macro 6 address 65             0.6 s
====================  ======================================  ==========

The times are from one run on this machine.
