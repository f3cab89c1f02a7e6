First route
===========

This run took the two-lane RTL from synthesis through the clock tree, global
and detailed routing, a timing ECO on the routed database, fill and the GDS,
and then through the whole sign-off in both modes at every corner. Slacks in
the flow are read with all three corners loaded in one session, on the
router's extraction. The sign-off figures come from its own extraction, one
corner a session.

Register fanout
---------------

Synthesis now copies every register that more than 31 cell pins read, which
leaves one reader for the scan link. It made 2,823 copies (95,875 cells, up
from 89,857), but 308 copies of the lanes' range-index registers (``index_6``)
came out with no reader, because synthesis could not part the readers of the
weight-table selection. Counted through buffers and inverters, 367 registers
still drove more than 32 sinks after the scan swap. The new layout step after
global placement shares each wide register's readers among its copies, by
position from west to east, and adds copies where there are too few.

====================================  ============  ==============
Registers over 32 sinks               scan swap     placed, final
====================================  ============  ==============
filter pipeline (lanes, line buffer)  361           0
reset pipeline                        6             6
====================================  ============  ==============

The step shared the readers of 382 registers and added 283 copies. A first
version stopped at ``BUF`` and ``INV`` cells and missed the readers behind a
``CKINVDCx20``, which left one register at 37 sinks; it now passes through that
cell too. The reset pipeline is left alone, because it is not part of the
filter path and its own clones are written in the RTL.

The sign-off run below failed ``equiv`` on this version: the lanes' ``matrix_7``
and ``weight_part_7`` registers read the copies that synthesis had left unread,
and the comparison pairs those copies by name with the unread ones of the
synthesized netlist, whose start state it leaves free. The step now removes the
308 unread copies and gives the readers to new copies numbered above those of
synthesis (426 added). A second build with that version, in a scratch folder
after the sign-off run, routed with +6.5 ps of setup at SS, +7.0 ps of hold at
FF and no router violation. It has not been through the sign-off yet.

Clock tree
----------

The trunk runs from the pin at the south-west corner through a ``BUFx16f`` in
the channel east of the corner memory to a second one at the die centre, on M6
and M7 at double width and spacing. The six clock gates are moved next to the
centre before the tree is built, because each gated branch spans most of the
die. The tree builder balances the gated branches and the memory clock pins
with the registers. Taking the memory pins off and hanging them on the nearest
register leaf afterwards, as first tried, put the northern memories up to
125 ps late.

====================================  =============  ============  ============
Routed, extracted                     SS             TT            FF
====================================  =============  ============  ============
insertion, earliest to latest (ps)    350.0-382.8    265.3-293.9   216.3-244.7
skew (ps)                             32.8           28.6          28.4
latest sink with late derate (ps)     410.3          313.9         261.3
====================================  =============  ============  ============

Insertion is read midway between the early and late arrival and includes the
25 to 29 ps of the ``BUFx2`` that the constraints put in front of the clock
pin. Without that driver (the session that writes the timing views) the SS
range is 340.6 to 372.6 ps. Trials with a longer trunk, a third trunk buffer,
a separate net for the gates, inverters in the tree and a slew aim of 70 ps
all came out between 397 and 413 ps at SS on placement estimates, against 386
to 408 ps for the chosen tree.

Routing
-------

Global routing keeps 35% of M2, 25% of M3 and 5% of M4 to M7 for the detailed
router. With 20% on M4 to M7 it used 391 tracks of that reserve, all in the
28 um band between the luma memory rows, through which every horizontal route
across the luma field runs except those on M6 over the memories. The band now
has a density limit of 50% during global placement and the reserve is smaller.
One track of the reserve is still used, at a pin edge of a luma memory, and no
track is short. The detailed router then finished with no violation.

====================  ========  =======  ========  ========
Stage                 setup SS  hold FF  overflow  DRC
====================  ========  =======  ========  ========
clock tree            -14.8     +8.3     -         -
global route          +7.4      +10.0    0         -
detailed route        -4.1      +1.8     -         0
routed ECO            +2.8      +9.2     -         0
====================  ========  =======  ========  ========

The ECO reads the routed database, repairs setup, hold, slew and load on the
extracted layout, and routes each change. It added 181 hold buffers. The
repairs of the whole flow added about 5,000 hold buffers, most on scan links
between neighbouring flops on different branches of the tree and on memory
inputs. SLVT is 8.2% of the logic cells after placement and 8.9% in the final
netlist.

Wall time at 8 threads, from a clean build folder:

=========================================  ==========
Step                                       Time
=========================================  ==========
synthesis                                  1 min 8 s
floorplan to placement                     2 min 40 s
clock tree                                 50 s
global route, detailed route and ECO       2 min 20 s
fill, final DEF and GDS                    1 min 30 s
views and picture                          1 min 20 s
equivalence, netlist without copies        1 min
equivalence, layout netlist                under 1 min
early sign-off                             about 8 min
=========================================  ==========

Equivalence
-----------

The netlist without copies was proved equal to the RTL in about a minute. The
second job, the routed netlist against that netlist, first ended without an
answer after 13 minutes, because its hints named the copies but not the
registers they were copied from, and the equivalence checker then used none of them. With
each copied register also mapped to itself, and the run started from a reset,
both jobs proved the routed netlist of the first build, and of the second
build with the fixed copy step, equal to the RTL in under two minutes each.

Sign-off
--------

``signoff run signoff/dbf_top.toml --out build/signoff/full`` on the first
build, in both modes at SS, TT and FF, ran for over 70 minutes.

===========  =======  =====================================================
Check        Result   Figure
===========  =======  =====================================================
slack        PASS     func setup +12.1 ps at SS, hold +8.9 ps at FF
electrical   PASS     13 of 13 items
drc          PASS     173 of 861 windows, 14 stock rules not judged
lvs          PASS     7 of 7 items, memories as black boxes
rtl          PASS     233 of 78,232 points rest on random cycles
gatesim      PASS     14 of 14 runs
power        PASS     macro power from the configuration
ir           PASS     VDD 1.38%, VSS 2.42% (17 mV) at the bump feed points
equiv        FAIL     1,277 of 26,126 registers differ (see above)
===========  =======  =====================================================

The other checks that had reported by then passed: lock, size, design,
structure, bench, coverage, placement, mutants (two survivors noted),
crossings, grid, parasitics, corners, macros, exceptions, clocks,
constrained and sdc. Routing, goals, levels, faults and record were still
running when this record was written, so the verdict is not in it. The one
miss so far is listed in ``signoff/pending``.

Not run
-------

The second build has not been through the sign-off. The project's own
reports (insertion against the 380 ps target among them) were not run on
either build. ``make ci`` was not timed
as a whole; its steps add up to about 30 minutes, most of it in the early
sign-off and the equivalence. The insertion at SS with the port driver is
above the 380 ps target by the flow's own reading (382.8 ps), and the tree
builder gave no better tree in the trials above.
