8K120 sign-off at the RTL freeze
================================

Both levels of the 8K120 part were rebuilt from commit 0323cd1 and signed
off in both modes with ``--record``: the lane block (``dbf_lane_block``) from
a clean build folder, whose final DEF equalled the previous build's byte for
byte, and the top (``dbf8k_top``) from a clean build folder as well, again
equal byte for byte. The outline is the frozen 419.04 x 209.52 um. The
project's checks across the two levels then ran on the two sign-off runs
(``make dbf8k-reports``, with the stage map of commit 873b899) and the spare
reports on both final layouts.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dbf_lane_block: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  rtl          6 of 7 items passed, 1544 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dbf8k_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

A second whole run of the top on the same layout, without ``--record``,
passed the ``record`` check against those figures (18 of 18) and gave the
same verdict:

.. code-block:: text

   SIGNOFF OPEN dbf8k_top (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults

The checks across the levels were run again on it and all passed with the
same figures.

The top's only open item is the random part of the ``rtl`` check, listed in
signoff/pending as a fault of the command. The check proves 60,957 of 60,961
compare points and leaves four registers of the line buffer
(``u_linebuf.early_address[1..4]``) undecided, so it runs 64 random runs.
Those start the flow's copies of each lane's centre register from their own
random state, while the RTL has a single register, and report all 180 bits of
the lanes' ``centre_copies`` pins as different in cycle 0, before any clock
edge. The command does not judge power-up state otherwise. ``make
dbf8k-equivalence`` proves the same final netlist equal to the RTL, from a
reset, with the memories and lane copies compared at their pins. The
equivalence checker ended with exit 0 and reported the layout netlist equal
to its RTL (its own line is in tools/README.rst, under log excerpts).

Figures
-------

=======================================  ===================  ===================
Figure                                   ``dbf8k_top``        ``dbf_lane_block``
=======================================  ===================  ===================
setup, func, SS                          +21.3 ps             +5.3 ps
hold, FF (both modes)                    +15.9 ps             +9.6 ps
setup, shift, SS                         +6,642 ps            +6,823 ps
clock latency at SS (own registers)      360.5 ps             116.5 ps
clock skew (own registers)               38.6 ps              5.2 ps
clock slew at TT                         42.0 ps              30.1 ps
static IR drop (goal)                    1.58% (2.0%)         0.21% (1.0%)
power at TT, workload                    94.9 mW              1.52 mW a copy
synthesized cells                        41,995               9,985
placed cells                             58,846               12,212
spare pool, unused area                  1.79%, 118 clusters  1.11%, 9 clusters
farthest cell from a cluster             23.4 um              14.8 um
=======================================  ===================  ===================

The top's power counts each lane copy with its own run's power on the 8K120
workload. DRC, LVS, routing, grid, crossings and electrical checks pass at
both levels, and the top's ``levels`` check found the lane's run passed on
the same GDS and RTL.

Across the levels
-----------------

===========================================  ========================  ========
Check (make target)                          Figure                    Limit
===========================================  ========================  ========
flat setup, func, SS (dbf8k-flat-timing)     +15.2 ps                  0
flat hold, FF                                +9.6 ps                   0
taps crossing: flat / top / lane             +32.8 / +31.0 / +5.0 ps   0
table crossing                               +74.6 / +75.3 / +48.1 ps  0
result crossing                              +65.7 / +63.0 / +18.3 ps  0
insertion SS / TT / FF (dbf8k-clock-report)  367.0 / 296.5 / 259.5 ps  380 ps
skew SS / TT / FF                            43.6 / 36.3 / 34.9 ps     60 ps
stage spread at SS (dbf8k-stage-balance)     69.3 ps, stage 7 to 4     106.3 ps
sinks per pipeline register                  0 of 26,043 over 32       32
SLVT share of all cells                      15.8% of 132,118          28%
utilization of the die                       63.3%                     63%
IR drop summed, worst lane copy              0.53% VDD, 0.70% VSS      3%
four-state reset, scan shift, equivalence    pass                      none
===========================================  ========================  ========

The crossings' columns are the flat slack, the top's own timing with the
lane's views, and the lane's own run against its budgets. The top reads the
crossings within 3 ps of the flat figure, and the lane's budgets are the
pessimistic side. The worst flat setup path lies inside a chroma lane
(``index_6`` to ``weight_part_7``), as in the lane's own run. The scan shift
simulation shifted all 16 chains of 1,703 and 1,704 flops, with the twelve
lane segments of 742 flops. The IR sum adds the top's drop where each lane
copy draws its current to the lane's own worst drop.

The stage map of the first report run left the 277 registers of the line
buffer's spare write word unmapped, so the stage-balance and fanout reports
failed there. Commit 873b899 maps them with the write buffer, outside the
pipeline stages, and both reports then passed on the same layouts.

Not run
-------

No run used the release bars (``--release``), because the top's ``rtl``
item is open. The hand-off views of the top (LEF, Liberty, SDC views) are
not written; the lane's views are. The memories have typical views only, so
their timing at SS and FF, the power and the IR drop are estimates.
