8K120 workload power before routing
===================================

The 8K120 top can be judged for power on its placed and clock tree
databases, before it is routed. ``make dbf8k-workload-power`` simulates
``workload_8k120`` on the top's layout netlist, dumps the top's nets in the
sustained window and reads their activity at TT. The release 2.0 final
layout gives the sign-off's figure for the top's own cells within 0.1%, and
the clock tree database within 1%.

Running it
----------

You pick the database with ``LAYOUT``, as for the 8K60 part:

.. code-block:: text

   make dbf8k-workload-power LAYOUT=placed
   make dbf8k-workload-power LAYOUT=tree
   make dbf8k-workload-power LAYOUT=final
   make test-dbf8k-workload-power LAYOUT=final

Each call simulates afresh and writes its dump, report and logs into
``build/dbf8k_workload/dbf8k_top/LAYOUT``. The tree database's DEF and
netlist are written into that folder too, so the build folder is only read.

=============================  =================================  ==================================
Variable                       Default                            Use
=============================  =================================  ==================================
``DBF8K_TOP_BUILD``            ``build/dbf8k_top``                build folder of the top
``FROM_NS``, ``TO_NS``         9106.396, 11273.100                window of the dump, in ns
``LANE_MW``                    ``power_mw`` of the lane run       power of one lane copy, in mW
``DBF8K_LANE_SIGNOFF``         ``build/signoff/dbf_lane_block``   lane run that gives ``LANE_MW``
                               ``.full``
``DBF8K_WORKLOAD_PARASITICS``  ``build/signoff/dbf8k_top.full``   folder of ``TT.spef`` for the
                               ``/parasitics``                    final layout
=============================  =================================  ==================================

``LANE_MW`` is taken from the lane run only where that run covers the same
window (``scripts/dbf8k_lane_mw.py``). Otherwise it is empty and the power
run stops, so you must give it yourself. The placed and tree databases take
placement parasitics of the kit, and the final layout the sign-off's TT
parasitics.

Method
------

The top netlist is simulated with the lane copies from their RTL. The dump
stops at the lane pins, the lane netlist is proved equal to its RTL with
``scan_en`` low, and the RTL spares the simulation six copies of 12,724
cells. The sign-off's own activity run does the same. The lane RTL
ties ``scan_out`` low, so the twelve top nets behind those pins are idle in
both runs. The memories run the kit's models with the write corrected, and
registers and memory words start at zero.

``tests/power/dbf8k_workload_dump.sv`` dumps the nets of ``dbf8k_tb.dut``
at depth 1 from ``FROM_NS`` to ``TO_NS``. The script cuts the dump at its
``$dumpoff``, because the unknown values written there would count as
transitions. The run fails if fewer than 95% of the register clock pins or
of the connected cell pins are annotated.

The lanes' TT view has no power tables. Each copy is counted as ``LANE_MW``,
and the top's nets that the lane outputs drive are charged to the copies and
reported on a line of their own. The fixed memory estimates of
``signoff/dbf8k_top.limits.toml`` (30.8 mW) are added as in the sign-off.

Results
-------

Release 2.0 layouts in ``build/dbf8k_top``, window 9106.396 to 11273.100 ns,
in mW. The sign-off column is the ``sus_top`` run's groups, with the
memories summed from its ``power/instances.tsv``. The ``sus_top2`` run gives
the same instance table. The report's ``top level`` line is the sum of the
top cells, the memories and the nets driven by the lane copies.

===============================  =========  =========  =========  ========
Group                            Placed     Tree       Final      Sign-off
===============================  =========  =========  =========  ========
registers                        38.06      36.84      36.81      36.82
clock network                    7.49       14.28      13.32      13.32
logic                            9.19       9.43       10.99      10.99
memories, Liberty                13.90      13.90      14.04      14.05
top cells and memories           68.64      74.45      75.16      75.17
against the sign-off             -8.7%      -1.0%      0.0%
nets driven by the lane copies   0.10       0.10       0.09
===============================  =========  =========  =========  ========

The sign-off's instance table gives the lane copies no power, so the nets
that they drive are missing from its figure and from the sums above.
With ``LANE_MW=1.5153``, the lane figure that ``sus_top`` used, the final
layout gives 115.14 mW in all against the sign-off's ``power_mw`` of 115.07
mW, the difference being those nets. With the lane's sustained run
(``sus_lane``, 7.5559 mW) the totals are 144.88 mW placed, 150.69 mW at the
tree stage and 151.39 mW final.

The tree database reads 1.6 mW less logic than the final layout, because the
route stage adds about 5,800 cells (53,619 standard cells at the tree stage,
59,380 in the final layout, without fill and taps). Its clock network reads
1 mW high against the routed wires. The placed database has no tree and an
ideal clock, so its clock network reads 5.8 mW low and its registers 1.2 mW
high.

.. code-block:: text

   build/dbf8k_workload/dbf8k_top/final/power.log
   PASS  18642 of 18642 register clock pins annotated (100.0%), 17140 from the dump and 1502 from the clock
   PASS  245437 of 246805 connected cell pins annotated (99.4%), 243637 from the dump and 1800 from the clock
   dbf8k_workload_power: registers 36.81, clock network 13.32, logic 10.99, memories 14.04 + 30.80 fixed mW
   dbf8k_workload_power: top level 75.25 mW, lane copies 6 x 7.5559 mW
   dbf8k_workload_power: 151.39 mW at TT, report in build/dbf8k_workload/dbf8k_top/final/workload_power.rpt

Run times on 4 threads, with other runs on the machine:

===========  ==============  ===========  =============
Layout       Simulation      Power        Dump size
===========  ==============  ===========  =============
placed       113 to 185 s    15 s         104 MB
tree         200 to 284 s    18 s         125 MB
final        276 to 288 s    21 s         139 MB
===========  ==============  ===========  =============

``test-dbf8k-workload-power`` renames every net of the dump and fails as it
must, with 8.1% of the register clock pins and 0.7% of the connected cell
pins annotated.

What was not checked
--------------------

The layouts of earlier releases were not run, so the table shows no change
judged at placement. The sign-off's ``sus_top2`` report was still running its
IR check, so its total was not read; its instance table was. The default
``LANE_MW`` path was tried only with ``DBF8K_LANE_SIGNOFF=build/signoff/sus_lane``,
because ``dbf_lane_block.full`` covers the whole workload and is refused.
The targets were not run on a build folder other than ``build/dbf8k_top``,
and the lane netlist was not simulated in place of its RTL.
