RTL freeze
==========

The RTL is frozen at commit 8dc325b, the last commit that changed rtl/. Later
RTL changes need a reason from a report, a review finding or a failing test.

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
