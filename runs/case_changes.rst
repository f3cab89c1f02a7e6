Case changes for start_in_config
================================

Error flag 8, ``start_in_config``, is raised by every configuration beat
with TUSER[0] = 1 and is sent in TDATA[24] of status beat 0 (interface
specification, Error cases). The generator sends junk in the ignored fields of
configuration beats, TUSER[0] among them, in every run but ``workload``, so
the runs ``frames``, ``errors``, ``reset``, ``gaps`` and ``classes`` now
expect the flag in some of their status packets. ``workload`` sends
TUSER[0] = 0 on its packets and ``noconfig`` sends none, so neither changes.
The stimulus of every run is unchanged.

The frozen design keeps release 1.2's cases in tests/cases/. The change's
cases were written by model/gen_cases.py from the model with the new flag, and
eco/start_in_config/tests.diff holds them as a diff that the build applies to
a copy in build/dbf_top/eco_src/. ``make case-changes`` runs
scripts/compare_cases.py on the two folders. It compares the stimulus cycle by
cycle and the expected stream beat by beat, and fails on any difference other
than TDATA[24] of status beat 0.

Result
------

==========  ==============  ===============  =================
Run         Status beat 0   TDATA[24] now 1  Other differences
==========  ==============  ===============  =================
workload    1               0                0
frames      7               6                0
errors      34              6                0
reset       4               4                0
gaps        1               1                0
noconfig    1               0                0
classes     12              11               0
==========  ==============  ===============  =================

The new run ``start_config`` has no counterpart in release 1.2 and is not
compared. It covers the flag alone, in packets that ``config_in_line`` drops,
in E-1 and E+1 of a frame that ends after line N-1 and of one that ends at the
next start of frame, in a frame that sends no packet, and across two resets
(a beat in F-1 and in each reset cycle, and in R, R+1 and R+2). Cycle E holds
the video beat that ends the frame, so no configuration beat can be on the
pins in that cycle.

.. The block below was written by make case-changes.

::

    compare_cases: classes: 11 status beats with TDATA[24] changed, 0 other differences
    compare_cases: errors: 6 status beats with TDATA[24] changed, 0 other differences
    compare_cases: frames: 6 status beats with TDATA[24] changed, 0 other differences
    compare_cases: gaps: 1 status beats with TDATA[24] changed, 0 other differences
    compare_cases: noconfig: 0 status beats with TDATA[24] changed, 0 other differences
    compare_cases: reset: 4 status beats with TDATA[24] changed, 0 other differences
    compare_cases: workload: 0 status beats with TDATA[24] changed, 0 other differences
    compare_cases: start_config: only in build/dbf_top/eco_src/tests/cases, not compared

    =======  ====  ============  =====  =========
    Run      Beat  Source cycle  Frame  TDATA[24]
    =======  ====  ============  =====  =========
    classes  0     809           1      0 to 1
    classes  3     1603          2      0 to 1
    classes  6     2396          3      0 to 1
    classes  9     3189          4      0 to 1
    classes  12    3982          5      0 to 1
    classes  15    4775          6      0 to 1
    classes  21    5977          8      0 to 1
    classes  24    6386          9      0 to 1
    classes  27    6795          10     0 to 1
    classes  30    7204          11     0 to 1
    classes  385   32597         12     0 to 1
    errors   0     863           1      0 to 1
    errors   590   37094         19     0 to 1
    errors   596   37892         21     0 to 1
    errors   605   38021         25     0 to 1
    errors   638   39403         36     0 to 1
    errors   641   40183         37     0 to 1
    frames   0     816           1      0 to 1
    frames   3     1990          2      0 to 1
    frames   6     3598          3      0 to 1
    frames   185   28574         4      0 to 1
    frames   188   29342         5      0 to 1
    frames   191   30139         6      0 to 1
    gaps     1056  29076         1      0 to 1
    reset    0     796           1      0 to 1
    reset    1     2866          1      0 to 1
    reset    4     3681          1      0 to 1
    reset    261   29613         1      0 to 1
    =======  ====  ============  =====  =========

    compare_cases: PASS, 28 beats differ, each only in TDATA[24] of status beat 0

.. End of the generated block.

Beat is the index in the run's expected stream, source cycle the input cycle
that the beat follows by the latency, and frame the frame count in the beat.

Check of the comparison
-----------------------

``make test-case-changes`` inverts the last digit of beat 100 of ``gaps`` (a
video beat) in a copy of the changed cases, and the script must fail::

    compare_cases: FAIL  gaps: beat 99 (source cycle 26843): video tdata bits 0, 2, 3 differ
    compare_cases: FAIL, 1 differences other than TDATA[24] of status beat 0

It also failed, with exit code 1, on TDATA[24] inverted in status beat 1 of
``frames`` and on TDATA[23] inverted in a status beat 0.

Testbench runs
--------------

Every run of eco/start_in_config/design.json passes on the RTL with the new flag, in the
simulator (tools/) and in Verilator 5.046 built with ``--binary --timing``, as
the sign-off builds the testbench.

==============  =======  =========  =========  ===============
Run             Cycles   Beats      Simulator  Verilator
==============  =======  =========  =========  ===============
workload        52,827   12,675     pass       pass, 1.8 s
frames          30,636   197        pass       pass, 0.4 s
errors          40,272   644        pass       pass, 0.5 s
reset           29,702   264        pass       pass, 0.4 s
gaps            29,165   1,059      pass       pass, 0.4 s
noconfig        27,333   1,059      pass       pass, 0.4 s
classes         32,702   388        pass       pass, 0.4 s
start_config    9,321    40         pass       pass, 0.2 s
==============  =======  =========  =========  ===============

The eight runs take 4.5 s together in Verilator, after a build of 59 s. On the
RTL of release 1.2, without the flag, ``start_config`` and ``frames`` fail at
their first status beat that carries it. ``start_config`` also fails on the
flag taken without the input valid and on the flag dropped inside an open
line.

The other testbenches read no flag bit. The four-state run counts status
beats and checks control outputs, the scan shift run takes its chain lengths
from the netlist, and the early-write, reset-write and power runs send no
configuration beat with TUSER[0] = 1, so none of them changes. The packet-hold
mutant proof takes the width of the status flags from the package, and
it still proves its mutant equal with nine flags (64 s), while its bad mutant
still fails. The loaded-group proof, which reads the frame control too, also
passes (112 s). Netlist runs, coverage and mutants were not run.
