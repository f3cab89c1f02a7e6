RTL freeze
==========

The RTL is frozen at commit 9bcd08c, the last commit that changed rtl/. Later
RTL changes need a reason from a report, a review finding or a failing test.
It was first frozen at 8dc325b, then at c22d860 after the crossbar cut, and
release 1.0 used that freeze. The power recovery below changed it again.
Releases 1.1 and 1.2 are built from 9bcd08c.

The start_in_config change is frozen at commit cf9fb87, which added
eco/start_in_config/rtl.diff. rtl/ itself stays at 9bcd08c, so that the base
layout of the metal-only change rebuilds, and the build applies the diff to a
copy of rtl/.

start_in_config at cf9fb87
--------------------------

The new error flag ``start_in_config`` (doc/interface.rst, Error cases) was
the reason. The diff touches three files and six lines:

======================  =====================================================
File                    Change
======================  =====================================================
rtl/dbf_pkg.sv          ``FLAG_BITS`` from 8 to 9, ``FLAG_START_IN_CONFIG`` = 8
rtl/dbf_frame_ctrl.sv   raise term ``in_valid & in_user[1] & in_user[0]`` in
                        ``new_flags``
rtl/dbf_output.sv       status beat 0 carries ``status_flags`` in TDATA[24:16]
======================  =====================================================

The collecting register ``flags`` and the status register ``status_flags``
grow by one bit and keep their update rule. Nothing else changes, and the
latency stays 15 cycles.

Power recovery at 9bcd08c
-------------------------

The power analysis of release 1.0 (runs/power_analysis.rst) was the reason.
Three commits changed rtl/:

* 886d325: a clock gate in each memory wrapper, enabled by the chip enable;
  an advance gate for the window, stream words and class words, enabled by
  ``buffer_enable & stage_valid[4]``, in place of their hold multiplexers; a
  channel gate for the crossbar's channel registers in the cycle after a
  read.
* d4fe617: the window's delay lines stored in alternating polarity.
* 9bcd08c: the configuration chains and the line buffer's stage data,
  collect, early and write words stored as complements.

The latency stays 15 cycles. On 9bcd08c the seven testbench runs pass with a
latency of 15 on every beat, the coverage and mutation checks pass (27 of
30 and 19 of 20, runs/mutants.rst), ``make equivalence`` proves the layout
netlist equal to the RTL, both mutant proofs pass and their bad mutants fail,
and ``make gate-check`` and ``make early-write`` pass. The four-state and scan
shift tests ran in the project reports of the sign-off run
(runs/release_1_1.rst). The specification's review of the gates is in
doc/design_review.rst (G1 to G4).

Crossbar cut at c22d860
-----------------------

The stage-balance report was the reason. On the routed layout of the fixed
outline it read 133.1 ps, which counted the capture clock's derate without
its reconvergence credit. Measured as the least period that each stage needs,
the same layout read 103.3 ps and the placed layout 139.3 ps, both with stage
4 as the fastest stage. Stage 4 held only the macro clock to output and the
read registers, so the spread depended on placement.

The crossbar selects and the first crossbar level moved into stage 4, ahead
of a register per channel and port (doc/specification.rst, Crossbar). The
latency stays 15 cycles.

=============================  ===================  ===================
Placed layout, SS              8dc325b              c22d860
=============================  ===================  ===================
stage 4                        562.9 ps             661.4 ps
stage 5                        620.8 ps             662.4 ps
slowest stage                  702.2 ps (7)         704.9 ps (7)
spread                         139.3 ps             58.9 ps
synthesized cells              95,875               88,603
setup after detail placement   +6.9 ps              +4.2 ps
=============================  ===================  ===================

The seven testbench runs pass with a latency of 15 on every beat, coverage
reads 98.7% of lines and 97.9% of branches, and the mutation check caught
29 of 30 and 19 of 20, with the same two survivors as before
(runs/mutants.rst). The four-lane build was linted but not run.

The first freeze
----------------

The runs on the first routed layout called for no RTL change:

* Setup and hold met at every corner in the sign-off run (setup +12.1 ps at
  SS, hold +8.9 ps at FF, runs/first_route.rst).
* The stage-balance report gave a spread of 81.7 ps, from stage 9 at
  706.7 ps to stage 4 at 624.9 ps, against 106.3 ps (15% of 709 ps).
* No filter-pipeline register drives more than 32 sinks after placement, and
  the 3,106 register copies are listed with their sources.
* The one project target missed, clock insertion at SS (397.0 ps against
  380 ps), is a matter of the clock tree, not of the RTL.
* The testbench covers 90% of lines and branches (sign-off ``coverage``
  passed), and the mutation check caught 29 of 30 and 19 of 20 mutants.

Outline
-------

The outline is computed from 63% utilization (standard cells with taps,
plus memories, over the core) at 2:1, and written into
flow/dbf_top/floorplan.tcl as fixed numbers. The first routed layout held
52,594 um2 of cells, taps and memories on a die of 404.46 x 202.23 um, which
is 64.3%. At 63% the core needs 83,483 um2, and on the 0.27 um row grid that
is 757 rows:

===========================  ====================
Item                         Value
===========================  ====================
die and core                 408.78 x 204.39 um
die area                     83,551 um2
memories                     34,218 um2
utilization, first route     62.9% of this outline
===========================  ====================

The core fills the die, so the memories sit flush with its edges.
