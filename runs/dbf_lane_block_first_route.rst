Lane block, first route and sign-off
====================================

These runs took the hardened lane, ``dbf_lane_block``, from synthesis to its
GDS and views and through the whole sign-off in both modes. The outline stays
at 54.000 x 45.900 um, with the 437 signal pins on M4 at the east edge, the
scan pins on M5 at the south edge, the M5 supply straps as pins and signals on
M2 to M5. The first routed pass met timing in the flow (+10.8 ps of setup at
SS and +8.5 ps of hold at FF) against the first port budgets, which came from
the 8K60 part. The runs below replace those budgets from the top's placed
timing, add the spare-cell pool, give the timing views the clock transition
of the lane's gate at the top, and sign the block off.

The flow takes about 1.5 minutes (``make lane-views``), and a whole sign-off
run about 7 minutes.

Port budgets
------------

``make lane-budgets`` reads the top's detailed placement (then
``8_detail_place.odb``) with the lane's routed views, at SS in the functional mode, and prints the
latest arrival at each group of lane input pins over the six copies and the
earliest required time at the result pins. Both count from the mean clock
arrival at the top's registers. The top has no clock tree yet, and its
constraints clock each lane pin early by the block's insertion, so the lane's
registers stand at the same mean. Each budget is the measured figure plus
10 ps, which leaves the top room for the skew of its window registers and for
the detours of its routed wires.

The taps have a budget for each bit. The ring subtractors ripple from bit 0,
so the top's repair worked hard only on the low bits, and the high bits
arrive late at no cost. A single budget for all taps would give bit 0 the
300 ps of bit 9.

==========================  ===============  ===========  ===========
Pins                        Top, measured    Old budget   New budget
==========================  ===============  ===========  ===========
``taps``, bit 0             170.8 ps         140 ps       181 ps
``taps``, bit 1             178.6 ps         140 ps       189 ps
``taps``, bit 2             189.6 ps         140 ps       200 ps
``taps``, bit 3             199.2 ps         140 ps       210 ps
``taps``, bit 4             192.4 ps         140 ps       203 ps
``taps``, bit 5             203.9 ps         140 ps       214 ps
``taps``, bit 6             259.0 ps         140 ps       269 ps
``taps``, bit 7             249.8 ps         140 ps       260 ps
``taps``, bit 8             263.9 ps         140 ps       274 ps
``taps``, bit 9             289.8 ps         140 ps       300 ps
``centre_copies``           86.1 ps          140 ps       96 ps
``centre_table``            472.6 ps         330 ps       483 ps
``result`` (output delay)   491.2 ps         520 ps       502 ps
==========================  ===============  ===========  ===========

The result figure is the period less the setup uncertainty and the required
time at the pin (196.8 ps at ``u_chroma_lane[0].u_lane/result[0]``). The
latest taps and tables are those of the chroma lanes, whose window
registers stand farther away. The script fails when a lane copy is missing,
and ``make test-lane-budgets`` shows it on a copy of the top's database
without ``u_chroma_lane[1].u_lane``.

Clock transition of the views
-----------------------------

The views are written from constraints without a driving cell, so until now
the clock pin switched in no time and the models left out part of the
block's insertion. Each corner's view now sets the transition on ``core_clk``
to the output slew of the lane's clock gate at the top (``ICGx1``), at the
block's pin and wire load. The top has no tree yet, so the gate's input is
given 40 ps, the slew to which the block's own tree is built.

=======  ====================  ===============  ===============
Corner   Transition at the     Mean insertion,  Mean insertion,
         clock pin             old views        new views
=======  ====================  ===============  ===============
SS       28.9 ps               99.3 ps          117.3 ps
TT       18.6 ps               76.2 ps          88.6 ps
FF       13.1 ps               63.6 ps          72.8 ps
=======  ====================  ===============  ===============

The slew follows the pin's capacitance, which depends on the root buffer of
the block's tree (1.04 fF at SS in this layout). A first measurement against
the older views gave 44.8 ps at SS. Measure it again after the tree changes.
Sign-off reads 116.5 ps of mean insertion at SS with its own driving cell,
within 1 ps of the new view.

Spare cells
-----------

``flow/dbf_lane_block/spares.tcl`` inserts nine clusters of the 8K60 mix
(two scan flops, 15 gates and a tie cell each) after repair, ahead of the
clock tree, one in each tile of a 3 x 3 grid at the emptiest 6 um square
near the tile's centre. The pool holds 162 cells and 19.3 um2, which is 1.3%
of the 12,212 placed cells and 1.1% of the cell area. No point of the die
lies farther than 14.9 um from a cluster, and legalization moved no spare
more than 2.1 um from its anchor. Decoupling cells fill the free sites ahead
of plain fillers, as before.

First sign-off
--------------

The first whole run failed two items:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.11272 ns (at least 0), taps[240] to g_tap[24].g_ring.index_6[3]$_DFF_P_/D;
         268 of 2968 endpoints miss, by 22.62 ns in all
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dbf_lane_block
   SIGNOFF FAIL dbf_lane_block (not signed off): 26 passed; failed: slack, record

The flow had met setup by +2.8 ps on the same layout. The sign-off's path
showed an input delay of 300 ps on ``taps[240]``, whose budget is 181 ps.
The constraints named the bits of each tap position by a pattern
(``taps[*0]``), which the layout's timer took as the 33 ports that end in 0
and the sign-off's timer as every bit of ``taps``, so the last line, for
bit 9, set 300 ps on all of them. The constraints now list the 33 ports of
each bit by name. Synthesis and layout gave the same netlist and layout as
before, cell for cell. The record item failed only because the block had no
figures in ``runs/signoff.csv`` yet. The second run wrote them with
``--record``.

Every other check passed in the first run, as in the second.

Final sign-off
--------------

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 9502 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS dbf_lane_block: 27 passed

A third whole run on the same layout, after the top's testbench had changed
its workload, passed every check but ``record``: the bench now gives 192
cycles a line where 176 were recorded, and the workload's power is 1.52 mW
against 1.46 mW (IR drop 0.21%). The bench and power figures were recorded
again with ``--only bench,power --record``.

The worst setup path at SS runs from ``taps[241]`` (bit 1, 189 ps) through
the port buffer, the ripple subtractor and the index compare to
``g_tap[24].g_ring.index_6[3]``. Its reference register,
``sum_12[1]``, is clocked at 126.2 ps (late, with the 5% derate), and the
capture register at 106.8 ps (early), so the tree's derate alone costs the
path about 19 ps. The worst hold path at FF (+9.6 ps) is a scan link,
``matrix_8[1]`` to ``centre_8[2]``.

Global routing left 21 gcell edges over their adjusted capacity, by 22
tracks, all with free tracks, and the tightest area (31.9 to 34.2 um in both
directions, in the stage-6 logic) at 106% of what detailed routing can fill.
M4 carries the most (50.8% of its tracks), then M2 (45.0%). The router left
no violation.

=========================================  ===============  ===============  ===============
Figure                                     First route      First sign-off   Final sign-off
=========================================  ===============  ===============  ===============
port budgets                               8K60 part        top, placed      top, placed
setup, func, SS                            +10.8 ps (flow)  -112.7 ps        +5.3 ps
setup, func, TT and FF                     +58.3, +85.0     +24.6, +99.0     +79.6, +108.0
hold, FF                                   +8.5 ps (flow)   +9.6 ps          +9.6 ps
endpoints that miss setup                  0                268 of 2968      0
clock insertion at SS, mean                99.3 ps (view)   116.5 ps         116.5 ps
clock skew, slew at TT                     not run          5.2 ps, 30.1 ps  5.2 ps, 30.1 ps
IR drop (goal 1.0%)                        not run          0.21%            0.21%
router violations, DRC, LVS                0, not run       0, pass, pass    0, pass, pass
placed cells, SLVT share                   11,347, 17.5%    12,212, 20.8%    12,212, 20.8%
power at TT (``workload_8k120``)           not run          1.46 mW          1.46, 1.52 mW
=========================================  ===============  ===============  ===============

The first route's cell count is that of detailed placement, before the tree
and hold repair. The second power figure is that of the third run.

Open points
-----------

* The budgets rest on the top's placement with ideal clocks and wire
  estimates, and on a lane view that was still changing. The project's flat
  timing of both levels has not been run.
* The top's next placement (``9_detail_place.odb``), made with these views,
  lets several groups arrive later than their budgets, because its repair
  works against the lane's timing view pin by pin and not against the
  budgets. Its figures are below. The top's own timing into the lane pins
  decides whether those paths close. The budgets should not follow it blindly,
  or each level will keep taking the room that the other gives up.

  ==========================  ============  ================
  Pins                        Budget (ps)   Measured (ps)
  ==========================  ============  ================
  ``taps``, bits 0 and 1      181, 189      173.9, 177.8
  ``taps``, bits 2 and 3      200, 210      231.4, 237.6
  ``taps``, bits 4 and 5      203, 214      223.7, 258.8
  ``taps``, bits 6 to 9       260 to 300    275.1 to 285.3
  ``centre_copies``           96            90.0
  ``centre_table``            483           500.7
  ``result`` (output delay)   502           484.6
  ==========================  ============  ================

* The setup slack at SS is only +5.3 ps, so a later budget change will need
  another pass of repair inside the block.
* The clock transition assumes 40 ps at the gate's input. It must be measured
  again on the top's clock tree. On the top's next placement it reads 29.5,
  13.4 and 18.9 ps, within 0.6 ps of the values in the views.
* The block's own tree takes 116.5 ps at SS, more than the 105 ps of its
  share in the specification's clock budget.
* The ``rtl`` check proved 1,417 of 1,484 registers. The other 67
  (``partial_10`` and its neighbours) rest on 64 random runs of 20,000 cycles,
  and ``make lane-equivalence`` proves the final netlist equal to the RTL.
* The IR drop is the block's own share. The sum with the top's drop at each
  copy's pins has not been checked.
