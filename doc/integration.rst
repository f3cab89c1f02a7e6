Lammergeier-DBF integration notes
=================================

``dbf_top`` is the debanding filter of the main video plane, hardened on ASAP7
as one flat block of 408.78 x 204.39 um with twelve 256x256 line-buffer
memories and one 256x64 dither memory. It runs on a single clock,
``core_clk``, at 709 ps, takes the stream from the scaler at its west
edge and sends the filtered stream to the blender from its east edge. You place
it as a hard macro and connect it with the views that ``make views`` writes.

This is release 2.2, commit 2c5cb15. The block was laid out anew for it, on
the outline, pins and grid of release 1.3, from RTL that holds release 1.3's
status flag ``start_in_config`` and counts the lines of a frame of any length,
and with constraints that raise the memories' setup and hold checks by 10%
(see Release 2.2). The release run (runs/release_2_2.rst) rebuilt the block
from a clean checkout of that commit and ran the sign-off command with its
release bars, which gave ``SIGNOFF PASS``. Every project report and the check
of the hand-off views passed, and the figures below come from that run.
Releases 1.0 to 2.2 have the same ports, budgets, outline, pins and grid. The
block uses 89.0 mW at TT on the workload, against 89.7 mW at release 1.3,
87.1 mW at release 1.1 and 163.1 mW at release 1.0, and its cells fill 60.0%
of the die.

Release 2.2
-----------

Status beat 0 carries nine error flags in TDATA[24:16]. Bit 24,
``start_in_config``, came with release 1.3, which made it in metal on release
1.2's layout: a configuration beat arrived with TUSER[0] = 1. The beat is
still taken as a configuration beat, and the flag follows the rules of the
others (interface specification, Error cases).

An open-ended frame (N = 0) now gives every output line and counts every
segment past line 8191. Up to release 2.1 the block took line 8192 of such a
frame for line 0 of a new one, so that output lines 8160 to 8223 were lost,
output line 8224 carried a second start of frame, and line 8192 was
classified without the line above. Frames with N > 0 end before line 8191 and
are as before.

Every mask changes against release 1.3, and the scan chains differ, so a
pattern set for an earlier release must be regenerated.

Ports and budgets
-----------------

Every port is synchronous to the rising edge of ``core_clk``. The stream
formats, the configuration packets and the status packet are given in
doc/interface.rst. There is no TREADY in either direction: the block takes
every valid input beat, and the blender must take every output beat.

====================  =====  ====  ===========  ==========================================
Port                  Dir    Bits  Pins         Function
====================  =====  ====  ===========  ==========================================
``core_clk``          in     1     south, M5    core clock, 709 ps
``core_rst_n``        in     1     south, M5    synchronous reset, active low
``scan_en``           in     1     south, M5    scan shift enable, 0 in functional mode
``s_axis_tvalid``     in     1     west, M4     input beat valid
``s_axis_tdata``      in     64    west, M4     input beat data
``s_axis_tuser``      in     2     west, M4     start of frame, configuration packet
``s_axis_tlast``      in     1     west, M4     end of line or packet
``scan_in``           in     16    west, M4     scan chain inputs
``m_axis_tvalid``     out    1     east, M4     output beat valid
``m_axis_tdata``      out    64    east, M4     output beat data
``m_axis_tuser``      out    2     east, M4     start of frame, status packet
``m_axis_tlast``      out    1     east, M4     end of line or packet
``scan_out``          out    16    east, M4     scan chain outputs
====================  =====  ====  ===========  ==========================================

In the release run the west pins lie between y = 86.16 and 118.25 um and the
east pins between y = 99.22 and 118.25 um, in the band between the two macro
rows. The three south pins sit at x = 4.0 (``core_clk``), 6.0
(``core_rst_n``) and 8.0 um (``scan_en``), at the south-west corner where the
chip's clock spine arrives. The abstract LEF holds the exact shapes.

Each budget is the time that the neighbour takes of the 709 ps period,
counted from the mean clock arrival at the block's registers. An input must
reach its pin by that arrival plus its ``max`` budget, and must not change
before the arrival itself. An output reaches its pin by the next arrival less
its ``max`` budget, and does not change before the arrival. The block was
closed with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each
output, with 21 ps of setup and 8 ps of hold uncertainty and a 5% derate.
Every input but ``core_clk`` and ``scan_en`` enters through a ``BUFx4`` at its
pin, so each of them loads your net with 0.53 fF at SS; ``core_clk`` loads it
with 6.2 fF. The Liberty models give each pin's figure.

====================================  ============  ============  ===========
Ports                                 func, max     shift, max    min
====================================  ============  ============  ===========
``s_axis_*`` (from the scaler)        284 ps        284 ps        0 ps
``core_rst_n``                        355 ps        355 ps        0 ps
``m_axis_*`` (to the blender)         355 ps        355 ps        0 ps
``scan_in``                           284 ps        3,000 ps      0 ps
``scan_out``                          355 ps        3,000 ps      0 ps
====================================  ============  ============  ===========

In the release run the budgets' reference register, the register nearest the
mean clock arrival, was clocked 252.2 ps after the ``core_clk`` pin at TT,
320.5 ps at SS and 216.5 ps at FF, with the port driver on ``core_clk``. Every
port budget was met in both modes at SS and FF. The worst slack over the whole
block was 27.8 ps for setup at SS and 7.2 ps for hold at FF.

Clock
-----

The block's clock latency is the delay from the ``core_clk`` pin to the clock
pin of every register and memory, with the transition that a
``BUFx2_ASAP7_75t_R`` port driver gives the pin. The driver's own delay lies
ahead of the pin and is not part of it. Skew is the spread of that latency
over every sink, the 13 memory clock pins included.

The clock report of the release run (runs/release_1_1.rst) counts the latency from
the pin at every corner, with the sign-off parasitics. The port driver's delay
is shown beside it and is not part of it.

==========  =================  ===========  ===================
Corner      Latency, latest    Skew         Port driver
==========  =================  ===========  ===================
SS          328.3 ps           32.2 ps      20.9 ps
TT          261.1 ps           25.1 ps      13.1 ps
FF          228.9 ps           26.7 ps      9.0 ps
==========  =================  ===========  ===================

The limits are 380 ps of latency at SS and 60 ps of skew at every corner, and
the layout meets both. Your tree must balance the scaler and the blender
against the latency at each corner. The Liberty models carry it in their
clock-tree arcs.

Reset
-----

``core_rst_n`` is synchronous and active low, and it must be held low for at
least 2 cycles of a running ``core_clk``. The block registers it at its pin
and passes it through one more stage, so the logic is in reset from the second
cycle after the pin is first seen low until the second cycle after it is
first seen high. If ``core_rst_n`` is first low in cycle F and first high
again in cycle R, the ports behave as follows.

==========================================  =============================================================
Ports                                       During and after reset
==========================================  =============================================================
``s_axis_*``                                beats from cycle F on have no effect; beats from cycle R+2 on
                                            are accepted, beats up to R+1 are ignored
``m_axis_tvalid``                           output and status beats due in cycles F to F+2 still leave; 0
                                            from cycle F+3 until the first output beat after reset
``m_axis_tdata``, ``_tuser``, ``_tlast``    0 whenever ``m_axis_tvalid`` is 0
``scan_en``                                 not affected by reset; must be 0 in functional mode
``scan_out``                                the last flop of each chain; it carries no functional value
==========================================  =============================================================

Reset clears the configuration, the frame count, the flags and the
histogram, and discards every beat and packet in the pipeline. The dither
pattern memory keeps its contents. doc/interface.rst gives the full cycle
rules.

Latency and throughput
----------------------

Output beat k of line y leaves exactly 15 cycles after input beat k+8 of
line y+32 was on the pins. The latency is the same for every beat, luma and
chroma alike, so the blender's bypass for the unfiltered stream is a fixed
delay line of 15 cycles. In the release run the testbench measured 15 cycles
on every beat of every run, with no spread.

The block is built with two luma lanes, so the scaler may send a video beat
at most every other cycle. A line of 192 beats then takes 384 cycles, which is
enough for 8K60 and 4K120. A video beat in the cycle after a video beat that was
taken into a line is dropped and sets the ``beat_too_soon`` flag. Configuration beats
may arrive in any cycle. The release run's workload measured 384 cycles a
line and 768 lane cycles, against a limit of 768.

Scan
----

Every flop of the design is a scan flop on one of 16 chains of 1,401 or
1,402 flops, 22,430 in all. The 278 unused spare flops are on no chain (see
Spare cells). Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. While
``scan_en`` is 1 the chains shift, the clock gates are open and the memories'
chip enables are held low. Shift runs at 100 MHz in the ``shift`` mode, with
the budgets above. The scan flops (``SDFHx1``) have only an inverted output,
so the data inverts along a chain. Some registers store the complement of
their RTL value (doc/specification.rst, Register polarity), which changes
nothing at the ports. The project's scan shift test derives
each chain's order and polarity from the final netlist, and in the release run
it shifted every chain with no wrong bit.

``scan_en`` reaches its flops through a buffer tree that is built after the
chains are stitched, with its top buffers chained from the pin and routed on
M5 to M7 (runs/scan_enable.rst). In the release run no pin of the block was
over the 320 ps slew limit in either mode at any corner, and the worst slew
at SS was 237 ps.

``scan_en`` is held by case analysis in both modes, so neither mode times it.
``make scan-enable-arrival`` times it from a clock edge at the pin with no
input delay, at SS with the sign-off parasitics. In the release run it reached
the last scan flop's enable 677.9 ps after that edge and the last clock
gate's 672.3 ps after it (``reports/scan_enable_arrival.rpt`` lists every
pin). A change of ``scan_en`` must therefore reach the pin at least 678 ps
plus the setup time of the scan flops and clock gates before the first clock
edge that is to shift or capture in the new mode. At the 100 MHz shift clock that fits in one
cycle. At the 709 ps functional period it leaves almost nothing, so put at
least one idle cycle between a change of ``scan_en`` and an at-speed capture
edge. The Liberty models are of the functional mode, where
``scan_en`` is held at 0, so they have no arc on ``scan_en`` and do not model
shift.

Spare cells
-----------

The block holds 139 clusters of spare cells for a later change in metal
alone. Every standard cell lies within 30 um of a cluster, and clusters stand
closer together among the input, configuration, frame control, status,
output, lane and window logic and near the west and east edges
(doc/spare_cells.png). No spare is in use, and the pool takes 1.94% of the
cell area.

==================  ======  =================================================
Spare               Count   Cells
==================  ======  =================================================
flop                2       ``SDFHx1_ASAP7_75t_R``, clocked, not on a chain
inverter            3       ``INVx2_ASAP7_75t_R`` (2), ``INVx4_ASAP7_75t_R``
buffer              2       ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
two-input gate      5       ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
                            ``XOR2x1``, all ``_ASAP7_75t_R``
complex gate        3       ``AOI22x1``, ``OAI22x1``, ``AO21x1``
tie cell            2       ``TIEHIx1``, ``TIELOx1``
==================  ======  =================================================

The view ``dbf_top_spares.txt`` lists every spare with its cell, its centre,
its cluster and its use (``used``, ``unused`` or ``tie``). A cluster ``spare_NN`` has a tie-low cell ``spare_NN_tie``
whose net ``spare_NN_tie_low`` holds every input of the cluster's spares;
their outputs are open. The spare flops' clock pins are on leaves of the
ungated clock tree, balanced with the registers, so using one needs no clock
change.

To make a change in metal alone, take the spares of the cluster nearest the
logic that changes. Move the inputs that you use from the tie net to their
new nets, leave unused inputs on it, and connect the outputs. Then route
again only the nets whose pins changed, the tie net among them, and check the
result against the released layout with the sign-off's ``frozen`` check,
keeping the base layers, pins and outline. ``make spare-trial`` does this on a
copy of the final database for a buffer pair in the output unit
(runs/spare_cells.rst), and its script, ``flow/dbf_top/spare_trial.tcl``, is a
starting point for a real change. A spare flop has only the inverted output
``QN``, like every register of the block.

The unused spare flops' ``SI`` and ``SE`` are tied low, and they are on no
chain. A register made from a spare flop must be rewired into a chain in
metal (from a neighbouring flop's ``QN`` to its ``SI``, and a scan enable
leaf to its ``SE``), or it can be neither set nor read by scan. Release 1.3
did so for both of its new registers, on the two shortest chains, so that the
chains stayed within one flop of each other (runs/eco_start_in_config.rst).

Supply and IR drop
------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. It carries its
own grid: rails on M1 and M2, a mesh on M5 and M6 joined to the memories' M4
pins, and straps on M7. Above them the block has straps of the chip's grid,
which are its supply pins in the abstract:

=====  ===========  ======  ========  ==========================================
Layer  Direction    Width   Pitch     Centres
=====  ===========  ======  ========  ==========================================
M8     east-west    1.6 um  12.5 um   ``VDD`` at y = 6.2 + 12.5 n um, ``VSS`` at
                                      y = 3.0 + 12.5 n um
M9     north-south  1.6 um  12.5 um   ``VDD`` at x = 6.2 + 12.5 n um, ``VSS`` at
                                      x = 3.0 + 12.5 n um
=====  ===========  ======  ========  ==========================================

Your M8 and M9 grid must land on these straps at the same pitch and offsets.
The M9 straps run 9 nm past the north and south edges of the die.

In the release run the static drop was analysed at TT with the workload's
power, fed only at points on the M9 straps under the chip's 16 um bumps, at a
50 um pitch for each rail. ``VDD`` bumps start at (25, 25) um and ``VSS``
bumps at (50, 25) um, which gave 256 feed points for ``VDD`` and 128 for
``VSS`` (signoff/dbf_top.toml). The supplies were ideal at those points.

=======  ================  ======  ======================================
Rail     Drop              Limit   Worst point
=======  ================  ======  ======================================
VDD      0.94% (6.6 mV)    3%      buffer at (362.9, 148.8) um
VSS      1.27% (8.9 mV)    3%      clock buffer at (190.6, 105.8) um
=======  ================  ======  ======================================

The drop in your grid and bumps adds to these figures, so the 3% limit is
shared between the chip and the block. If your bumps lie elsewhere, the drop
inside the block changes and must be analysed again.

These figures rest on the workload's mean. With the line buffer full and an
output line behind every input line, the block draws 102.1 mW and drops
1.03% on ``VDD`` and 1.34% on ``VSS`` (analysis
``dbf_top_sustained`` of the release layout in a window of the workload,
runs/release_2_2.rst).

Power
-----

Power was measured in the release run at TT with the sign-off parasitics,
in each mode on its own activity. In ``func`` the sign-off took the
testbench's ``workload`` run (37.45 us at the full rate of a beat every other
cycle) at 709 ps. In ``shift`` the project's report (``make shift-power``)
took the last 256 cycles of the scan shift simulation, which shifts random
bits into every chain at 100 MHz with ``scan_en`` high, once every chain is
full of them.

===================  ==========  ==========
Group                func, mW    shift, mW
===================  ==========  ==========
memories             38.1        5.2
sequential cells     28.2        5.0
clock tree           10.1        1.2
combinational cells  12.6        3.4
total                89.0        14.8
leakage, included    1.9         1.8
===================  ==========  ==========

Size the supply for the sustained rate: with the line buffer full and an
output line behind every input line the block draws 102.1 mW at TT, against
the workload's mean of 89.0 mW above, in which the first 64 of the frame's
lines only fill the buffer (runs/dbf8k_sustained_power.rst).

In ``func`` the memories' figure holds the specification's estimates of
2.5 mW for each 256x256 memory and 0.8 mW for the 256x64 memory on top of
what their views state; in ``shift`` the memories are disabled and only their
views count. The totals and the IR drop are therefore estimates. Both
activities come from runs without cell delays, so glitch power is left out.
Random shift data toggles about half the flops every cycle.

Layers
------

Signals are routed on M2 to M7 (M1 is allowed and carries no signal wire),
and the abstract blocks M1 to M7 over the whole die. M8 and M9 belong to the
chip's grid. The block has no signal wire on them, only the supply straps
above.

Free sites in the rows hold the kit's decoupling cells (``DECAPx1`` to
``DECAPx10``) where one fits and plain fillers elsewhere, in the threshold
flavour of their neighbours. Decoupling cells take 30,542 um2, 96.5% of the
free site area. They have no Liberty view, so their leakage is not in the
power figures.

Views
-----

``make views`` writes the views into ``build/dbf_top/views`` from the patched
database (``build/dbf_top/eco``) and the outputs of its sign-off run
(``build/signoff/full``). The timing views are written in sessions that load
one corner each, because with several corners loaded the fast model takes
the slow clock-to-output times.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``dbf_top.gds``            the GDS as signed off, with the kit's cells merged
``dbf_top.lef``            abstract: size, signal pins as placed, ``VDD`` and ``VSS`` as
                           the M8 and M9 straps, blockages on M1 to M7
``dbf_top.v``              final routed netlist with the scan chains
``dbf_top_memories.v``     the two memories declared as black boxes
``dbf_top_ss.lib``         timing model at SS, written in a session with SS alone
``dbf_top_ff.lib``         timing model at FF, written in a session with FF alone
``dbf_top_ss.spef``        parasitics of the sign-off extraction at SS
``dbf_top_tt.spef``        the same at TT
``dbf_top_ff.spef``        the same at FF
``dbf_top_func.sdc``       constraints of the ``func`` mode, port budgets as numbers
``dbf_top_shift.sdc``      constraints of the ``shift`` mode, port budgets as numbers
``clones.txt``             every register copy with its source register, its stage and
                           its sinks
``dbf_top_spares.txt``      every spare cell with its cell, centre, cluster and use
``stage_balance.rpt``      the stage definitions of the specification and the measured
                           stage balance at SS
=========================  ==========================================================

The Liberty models are written from the functional constraints without the
port drivers, so their arcs hold the block's own clock latency and port
timing from the pins. Their delays carry no on-chip-variation derate: apply
your own, as the block was closed with 5% on cells and nets. ASAP7 has one
set of extraction rules, so the three SPEF files are the same.

The kit ships no layout for its memories, so the GDS holds the 13 memory
instances as references to empty cells named ``fakeram7_256x256`` and
``fakeram_256x64``. You must merge the memories' layouts in their place. For
the same reason the sign-off's DRC and LVS took the memories as black boxes
with their LEF pins.

The project SDC counts the budgets from a register near the mean clock
arrival, through a helper of the sign-off tools. The SDC views write them as
numbers instead, so they read in any session that has the block's netlist:
each ``-max`` budget is the slow corner's figure and each ``-min`` budget the
fast corner's, where setup and hold are signed off. Use them at those corners
only. A number cannot carry the credit for the clock path that the
reference register shares with the output registers, so at the outputs the
views are more pessimistic than the project SDC, for setup at SS and for hold
at FF. At the inputs they give the same slack.

``make check-views`` holds the views to the layout. It checks that the GDS,
netlist and parasitics are the ones that were signed off, that the abstract
has the die's size, every pin as placed in the final DEF and the supply
straps, and that the Liberty pins are the netlist's ports. It then times every
port of the flat layout at SS and FF with the sign-off parasitics, and one
instance of the model at the same corner, with the same port drivers, loads
and derates. Setup, hold and clock to output must agree within 3 ps at every
port. In the release run every port agreed within 1.03 ps; the largest
differences were +0.58 ps for setup at the inputs, -0.73 ps for hold at the
inputs and +1.03 ps for the latest clock to output, so the models may be
used without added margin beyond your own derate. The release candidate's
models had been 3.55 ps optimistic for the setup of one stream input, whose
first cell lay 83 um from the pin; the buffer at each input pin removed the
cause (runs/release_1_0.rst).

8K120 part
----------

``dbf8k_top`` is the 8K120 derivative: the same ports, budgets and function
as ``dbf_top``, four luma lanes and two chroma
lanes, and a video beat in every cycle, so that you can send lines back to
back and a stripe line takes 192 cycles. Its latency is 14 cycles, against
15 for ``dbf_top``, so set the blender's bypass delay line for the part you
use. The interface specification lists what differs (section 8K120 part).

The part is built in two levels. Its top is 419.04 x 209.52 um, fixed at the
RTL freeze, with the memories as in ``dbf_top``, the six lane blocks in two
columns between the memory fields and the same pin sides: streams and scan
ends in the band on the west and east edges, clock, reset and scan enable at
the south-west corner. The lane block is 54.00 x 45.90 um, routes on M2 to M5
and brings its supply up on M5 straps, which the top's grid joins from M6.
Its clock pin is driven by a clock gate at the top, beside the block, and the
top's tree delivers each lane pin early by the block's own insertion
(117 ps at SS), so that the lane's registers line up with the top's.

The part is signed off at release 2.2 (runs/release_2_2.rst): the lane
block and the top each give ``SIGNOFF PASS`` with the release bars, on both
levels rebuilt from a clean checkout of commit 2c5cb15. The lane block is the
layout of releases 2.0 and 2.1, and the top was laid out again for the line
count and the memories' check derate of release 2.2. Its flat timing, clock, stage, fanout, SLVT,
utilization and summed IR drop checks across both levels pass (``make
dbf8k-reports``). The static IR drop is shared out as 2.0% for the top and
1.0% for the lane, and the sum at the worst lane copy is 2.31% at the
sustained rate.

Power of the 8K120 part
~~~~~~~~~~~~~~~~~~~~~~~

Both levels are signed off in a window of the workload where the line buffer
is full and every line gives output, a beat in every cycle of a line, which is
the rate to size the supply and the package for. The mean with a stripe's
blanking (video beats in 78% of the cycles) is given beside it. Figures are at
TT with the sign-off parasitics; the memories count the specification's fixed
estimates on top of their views, so the totals and IR drops are estimates.

====================================  ==============  ==============
Figure                                Sustained       Mean, 78%
====================================  ==============  ==============
part                                  134.1 mW        113.4 mW
each lane copy                        7.56 mW         5.94 mW
top's own cells and memories          88.8 mW         77.7 mW
IR drop, top, VDD / VSS               1.35% / 1.76%
IR drop, lane, VDD / VSS              0.58% / 0.55%
IR drop summed at the worst copy      1.93% / 2.31%
====================================  ==============  ==============

The sign-off counts every lane copy at the power of luma lane 0; a chroma
copy draws 7.84 mW, so the part draws about 0.6 mW more than the table. The
mean is derived from a run in a longer window with idle cycles after the
lines (analysis ``dbf8k_top_mean``, runs/release_2_2.rst). Release 2.0 drew
151.3 mW at the sustained rate, and the power recovery of release 2.1 took
10.6% off it (runs/dbf8k_power_recovery.rst).

Views of the 8K120 part
~~~~~~~~~~~~~~~~~~~~~~~

You place ``dbf8k_top`` as one hard macro. ``make dbf8k-views`` writes its
views into build/dbf8k_top/views from the top's final layout, the
parasitics of the top's sign-off run, the lane block's views and the
reports of ``make dbf8k-reports``. It reads them as they stand and starts
no flow, so run it after the sign-off of both levels and the reports.

=================================================  ==================================================
File                                               Content
=================================================  ==================================================
``dbf8k_top.gds``                                  the GDS as signed off, with the six lane blocks'
                                                   layout merged in
``dbf8k_top.lef``                                  abstract: size, signal pins as placed, ``VDD`` and
                                                   ``VSS`` as the M8 and M9 straps, blockages on M1
                                                   to M7
``dbf8k_top.v``                                    final netlist of the top, the lanes as instances
                                                   of ``dbf_lane_block``
``dbf_lane_block.v``                               final netlist of the lane block
``dbf8k_top_memories.v``                           the two memories declared as black boxes
``dbf8k_top_ss.lib``, ``_tt.lib``, ``_ff.lib``     timing models at SS, TT and FF, each written in a
                                                   session with that corner alone
``dbf8k_top_ss.spef``, ``_tt.spef``, ``_ff.spef``  the top's parasitics from its sign-off extraction
``dbf_lane_block_ss.spef``, ``_tt``, ``_ff``       the lane block's parasitics from its own sign-off
                                                   run
``dbf8k_top_func.sdc``, ``_shift.sdc``             constraints of the ``func`` and ``shift`` modes,
                                                   port budgets as numbers
``dbf8k_top_spares.txt``                           every spare cell of the top with its cell, centre,
                                                   cluster and use
``clones.txt``                                     every register copy of both levels with its source
                                                   register, its stage and its sinks
``stage_balance.rpt``                              the stage table of the 8K120 specification and the
                                                   measured stage balance over both levels at SS
=================================================  ==================================================

Unless another run is named, the figures below come from the views run of
release 2.2, in which ``make dbf8k-views`` and ``make dbf8k-check-views`` ran
on both levels rebuilt at commit 2c5cb15, after their sign-off and ``make
dbf8k-reports`` on those layouts (runs/release_2_2.rst).

Pins
~~~~

The top has the ports of ``dbf_top`` with the same directions, layers and
edges (see Ports and budgets) on its die of 419.04 x 209.52 um. In the views
run the west pins lie on M4 between y = 86.17 and 123.42 um, the east pins
on M4 between y = 100.76 and 123.42 um, and ``core_clk``, ``core_rst_n`` and
``scan_en`` on M5 at the south edge at x = 4.0, 6.0 and 8.0 um. The abstract
holds the exact shapes and blocks M1 to M7 over the whole die, lane blocks
included. The Liberty models give each pin's capacitance, at SS 0.53 to
3.95 fF on the stream and scan inputs, 3.3 fF on ``core_rst_n``, 14.2 fF on
``scan_en`` and 6.2 fF on ``core_clk``.

Budgets
~~~~~~~

The budgets are those of ``dbf_top``, counted from the mean clock arrival at
the top's own registers. The SDC views give them as numbers against the
clock edge at the ``core_clk`` pin, in the same way as the views of
``dbf_top`` (see Views), so the same caveats hold. Use each ``-max`` figure at
SS and each ``-min`` figure at FF, and expect the outputs to be pessimistic. In the
views run the reference register's clock arrived 364.5 ps (late) and
317.3 ps (early) after the pin's edge at SS, and 249.7 and 216.2 ps at FF,
which gives these numbers:

========================  ==============  ===============  ============
Ports                     func, -max      shift, -max      -min
========================  ==============  ===============  ============
``s_axis_*`` (input)      648.5 ps        648.5 ps         216.2 ps
``core_rst_n`` (input)    719.5 ps        719.5 ps         216.2 ps
``scan_in`` (input)       648.5 ps        3,364.5 ps       216.2 ps
``m_axis_*`` (output)     37.7 ps         37.7 ps          -249.7 ps
``scan_out`` (output)     37.7 ps         2,682.7 ps       -249.7 ps
========================  ==============  ===============  ============

Clock
~~~~~

``core_clk`` enters at the south-west corner. The top's tree drives the top's
registers, memories and clock gates, among them one gate beside each lane
block that drives only the block's clock pin, and each block balances its
own flops from that pin. The clock report (``make dbf8k-clock-report``), run
on the same layouts and sign-off runs as the views run, counts the latency
from the pin to every register and memory of both levels, with the
transition of a ``BUFx2_ASAP7_75t_R`` port driver. The lane column gives the
arrival at the six lane clock pins and, in parentheses, the block's own
insertion from its timing view.

======  ===============  =======  ==========================  ===========
Corner  Latency, latest  Skew     Lane clock pins (blocks)    Port driver
======  ===============  =======  ==========================  ===========
SS      352.6 ps         48.8 ps  201.4 to 218.2 (117.3) ps   20.7 ps
TT      287.0 ps         43.5 ps  164.6 to 181.7 (88.6) ps    13.0 ps
FF      255.0 ps         45.4 ps  145.1 to 162.8 (72.8) ps    8.9 ps
======  ===============  =======  ==========================  ===========

The driver's own delay lies ahead of the pin and is not counted. The limits
are 380 ps of latency at SS and 60 ps of skew at every corner. The Liberty
models carry the latency in their clock-tree arcs (at SS, 280.6 to 367.0 ps
for the earliest and latest sink on a rising edge, over the whole range of
pin transitions),
and your tree must balance the scaler and the blender against them.

Supply
~~~~~~

``VDD`` and ``VSS`` are the straps of the chip's grid over the top, on the
same layers, widths, pitches and offsets as for ``dbf_top`` (see Supply and
IR drop). The abstract has 50 ``VDD`` and 51 ``VSS`` straps on M8 and M9. The
lane blocks have no supply pins of their own on the abstract, because the
top's grid feeds them from M6.

The 3% static IR drop is shared between the levels. The top takes 2.0%, from
the feed points on the M9 straps under the chip's bumps to every top cell
and to the lane blocks' supply pins, and each lane block takes 1.0%, from
its pins to its cells. The bumps are those of ``dbf_top``. In the sign-off of
release 2.2, at the sustained rate, the top dropped 1.35% on ``VDD`` and 1.76%
on ``VSS``, the lane 0.58% and 0.55%, and the sum at the worst lane copy was
1.93% and 2.31% (Power of the 8K120 part).
The drop in your grid and bumps adds to these figures, and bumps elsewhere
need a new analysis.

Lane blocks inside
~~~~~~~~~~~~~~~~~~

The six copies of ``dbf_lane_block`` are ``u_luma_lane[0..3].u_lane`` and
``u_chroma_lane[0..1].u_lane``. Their layout is merged into
``dbf8k_top.gds``, and the abstract and the Liberty models contain them, so
you handle the top as one macro. For flat timing, read ``dbf8k_top.v`` and
``dbf_lane_block.v`` and link ``dbf8k_top``, read ``dbf8k_top_ss.spef``, and
read ``dbf_lane_block_ss.spef`` once for each copy with ``read_spef -path``
and the copy's instance name (and the same at TT and FF). The views check
times the flat layout this way. The spare list holds the top's pool only,
because each lane block keeps its own pool of nine clusters inside it.

Memories
~~~~~~~~

As in ``dbf_top``, the memories have typical views only. Every corner takes
that view, with a derate of 10% on the memories' delays instead of 5%, and
with their setup and hold checks 10% longer than the view gives them (55 ps
instead of 50 ps at every input pin), so the timing of paths through a memory
at SS and FF is an estimate. No port arc of the models
passes through a memory. The power and the IR drop count 2.5 mW for each
256x256 memory and 0.8 mW for the 256x64 memory and are estimates as well.
The GDS holds the 13 memories as empty cells, whose layouts you must merge
as for ``dbf_top``.

Views check
~~~~~~~~~~~

``make dbf8k-check-views`` checks that the GDS, the top's netlist and its
parasitics are the ones that were signed off, that the lane's netlist and
parasitics are those of its own sign-off run, and that the top's sign-off
read the lane's abstract and timing views as they stand. It checks the
abstract against the final DEF (size, every pin, the supply straps and the
blockages), the Liberty pins against the netlist, the SDC views, the spare
list against the spare plan and report, and that the clone list and stage
balance are those of reports written after the sign-off. It then times every
port of the flat netlist of both levels, with the parasitics of both
sign-off runs, and one instance of each model, with the same port drivers,
loads and derate, at SS, TT and FF. Setup, hold and clock to output must
agree within 3 ps at every port. In the views run every check passed and the
largest differences (model less flat) were:

======  ================  ===============  ================  ================
Corner  Setup, inputs     Hold, inputs     Clock to output,  Clock to output,
                                           latest            earliest
======  ================  ===============  ================  ================
SS      +0.59 ps          -0.70 ps         +0.90 ps          +0.34 ps
TT      +0.62 ps          -0.83 ps         +0.94 ps          +0.36 ps
FF      +0.52 ps          -0.72 ps         +1.04 ps          +0.46 ps
======  ================  ===============  ================  ================

The models are therefore optimistic by at most 0.83 ps for hold at the
inputs and 0.46 ps for the earliest clock to output, and pessimistic
otherwise. ``make test-dbf8k-check-views`` moves the clock pin by 1 um in the
abstract and shortens the setup arc of ``core_rst_n`` by 30 ps in the SS
model, and the check failed on each as it must.

The Liberty models are of the ``func`` mode, like those of ``dbf_top``, and
have no arc on ``scan_en``. Time shift with the ``shift`` SDC view on the
netlists and parasitics.

Open items and limits
---------------------

Nothing is open at release 2.2: no item is pending, and the sign-off passed
with its release bars. Keep in mind:

* The Liberty models are of the ``func`` mode and have no arc on
  ``scan_en``. Time shift with the ``shift`` SDC view on the netlist and
  SPEF.
* The SDC views are pessimistic at the outputs, as described under Views.
* The block's own hold slack is 7.2 ps at FF, with the clock transition that
  a ``BUFx2_ASAP7_75t_R`` gives the ``core_clk`` pin (24.4 ps at FF,
  51.9 ps at SS). Drive the pin with no slower transition, or time the block
  flat with its netlist and SPEF in your clock's conditions.
* The memories have typical views only, so paths through them at SS and FF,
  their power and the IR drop are estimates.
* These items concern ``dbf_top``, but for the next one. The 8K120 part's
  state is in its own section above.
* The 8K120 top's own setup slack at SS is 0.1 ps, on the ``func`` paths from
  ``scan_in[2]``, ``[3]``, ``[13]``, ``[14]`` and ``[15]`` through hold
  buffers to the first flops of their chains, which have 72 to 77 ps of hold
  slack at FF (runs/release_2_2.rst). Meet the ``scan_in`` budgets exactly.
* The target of at most 2,000 inverters right behind register outputs was
  not met (5,004). It concerns area and power inside the block only.
* The unused spare flops are on no scan chain (see Spare cells), and the
  decoupling cells have no Liberty view, so their leakage is not in the power
  figures.
* No test pattern set was written for the chains of release 2.2.
