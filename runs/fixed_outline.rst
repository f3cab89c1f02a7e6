Fixed outline
=============

This run rebuilt the frozen RTL (8dc325b) with the flow of commit 852b8db:
the die fixed at 408.78 x 204.39 um, and the register-copy step that removes
the copies that synthesis left unread and makes its own. It went from
synthesis to GDS with ``make final``, and then through the whole sign-off
(``signoff run signoff/dbf_top.toml --record``, configuration of commit
35a99a5 with the feed points of this die) and ``make reports``.

Layout
------

====================================  ================  ================
Figure                                first route       fixed outline
====================================  ================  ================
die (um)                              404.46 x 202.23   408.78 x 204.39
utilization after placement           64.3%             62.9%
register copies                       3,106             2,941
setup at SS after the routed ECO      +2.8 ps           +8.2 ps
hold at FF after the routed ECO       +9.2 ps           +9.7 ps
global-route overflow                 0                 0
router violations                     0                 0
====================================  ================  ================

Flow slacks are read with all three corners loaded, on the router's
extraction. One track of the detailed router's reserve is still used at a
luma memory's pin edge, as on the first route.

Project reports
---------------

``make reports`` on the final layout, with the sign-off extraction:

==================  =======================================================  ======
Report              Result                                                   Limit
==================  =======================================================  ======
clock-report        insertion 419.4 / 320.9 / 267.5 ps at SS / TT / FF       380
                    skew 31.6 / 26.6 / 26.8 ps                               60
stage-balance       spread 133.1 ps, stage 11 at 709.0, stage 4 at 575.8     106.3
fanout-report       0 of 23,849 pipeline registers over 32 sinks, 2,941
                    copies listed with their sources
slvt-share          7.2% of 110,361 cells                                    28%
fourstate           control outputs known from cycle 3 after reset
scan-shift          16 chains of 1,546 or 1,547 flops, every flop on one,
                    no wrong bit
check-final         signal routing on M1 to M7, orientations, pins, layers
==================  =======================================================  ======

Two targets are missed and stand in signoff/pending:

* Clock insertion at SS rose from 397.0 ps on the first route to 419.4 ps on
  the larger die, with its latest sinks on the line buffer's write-data
  registers in the west. Skew stays near 30 ps at every corner.
* The stage spread rose from 81.7 ps to 133.1 ps. Stage 4 (the crossbar
  selects and read registers, 575.8 ps) is now the fastest stage by 24 ps,
  and the lane's product stages reach 703 to 709 ps. Closing it needs work
  moved into stage 4 or out of the lane's product stages, in the RTL, which
  is frozen: the report is the reason such a change would cite.

Sign-off
--------

The whole run took both modes at SS, TT and FF in 80 minutes. Its report::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/registers: nothing fails under the pending row
            dbf_top:equiv:registers: remove the row
    PASS  gatesim      14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 28 pins over; worst u_gate_classify.u_cell/SE
            0.3845 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL dbf_top (not signed off): 26 passed; failed: equiv, electrical

The equivalence with the synthesized netlist now holds: its only failed item
was the open-item row written for the first route, which has been taken off
signoff/pending. Setup is +10.8 ps at SS and hold +9.2 ps at FF in ``func``;
``shift`` has +6.63 ns of setup at SS. The static drop is 1.21% on VDD and
1.76% on VSS, fed at the 256 and 128 points under the bumps of this die.
The drc deck ran on 173 of the die's 861 windows, and both drc and lvs took
the memories as black boxes, as the sign-off command does for this kit. The
goals hold: 15 cycles of latency with no spread, and 768 lane cycles a line.
Power on the workload is 163.9 mW at TT, above the plan's estimate of about
131 mW; the memories' share is only what their views and the configuration
state. The run wrote its main figures to runs/signoff.csv with ``--record``.

The one new miss is the slew on the scan enable net: 28 pins at SS reach
384.5 ps against Liberty's 320 ps, on the same net in both modes, because the
die grew and the scan enable buffer tree was not rebuilt for it. It is listed
in signoff/pending and needs a repair of that net in the routed ECO. The
pending list now holds the electrical rows and no equivalence row, so the next
run on this layout should end ``SIGNOFF OPEN``; that run has not been made.
