Lammergeier-DBF 8K120 specification
===================================

The 8K120 part is the debanding filter of the 8K60 part built at its planned
size, with four luma lanes and two chroma lanes. It takes a beat of four
pixels in every cycle, so a 768-column stripe line takes 192 cycles, and its
latency is 14 cycles. The top level, ``dbf8k_top``, holds the input,
configuration, classifier, frame control, line buffer with its 13 memories,
window, dither, output stage and clock gates. The lane is hardened once as
``dbf_lane_block`` and placed six times, because the first synthesis at four
lanes gave about 121,000 to 138,000 cells as one level, above the roughly
110,000 cells at which the sign-off command fits this machine in one level.

The function is that of release 1.3, with the status flag
``start_in_config`` in the RTL from the start. What you see at the ports is
given in the interface specification (doc/interface.rst), whose section
8K120 part lists the differences from the 8K60 part. Whatever this document
does not state is as in the 8K60 specification (doc/specification.rst), and
the sections named below are sections of that document. Figures marked as
first estimates are replaced by the flows' results as they come.

Names
-----

The following names are used by the constraints, the flow and the sign-off
configurations, and must not change.

==================  ==============================================================
Item                Name
==================  ==============================================================
top level, module   ``dbf8k_top``
hardened lane       ``dbf_lane_block``
lane copies         ``u_luma_lane[0..3].u_lane``, ``u_chroma_lane[0..1].u_lane``
                    (index 0 is Cb, 1 is Cr)
lane clock gates    ``u_gate_luma[0..3].u_gate``, ``u_gate_chroma[0..1].u_gate``
clock               ``core_clk`` at both levels
reset               ``core_rst_n`` at the top, synchronous, active low, and none in
                    the lane
modes               ``func`` (709 ps) and ``shift`` (10 ns) at both levels
corners             SS, FF and TT, as in Corners and modes
package             ``dbf_pkg`` in rtl/dbf8k/dbf_pkg.sv, ``LUMA_LANES`` = 4
sign-off            signoff/dbf8k_top.toml and signoff/dbf_lane_block.toml
limits              signoff/dbf8k_top.limits.toml and
                    signoff/dbf_lane_block.limits.toml
==================  ==============================================================

The top has the ports of ``dbf_top``. An assertion in ``dbf8k_top`` rejects
any ``LUMA_LANES`` other than 4 when simulation starts.

Units
-----

The derivative's own files are in rtl/dbf8k/. Every other unit is the shared
file in rtl/, unchanged.

=========================  ==================================================================
Module                     Source and difference from the 8K60 part
=========================  ==================================================================
``dbf8k_top``              rtl/dbf8k/dbf8k_top.sv, with six lane blocks, six lane gates,
                           no lane-half multiplexers and the class-table select
``dbf_lane_block``         rtl/dbf8k/dbf_lane_block.sv, the lane of ``dbf_lane`` with the
                           centre sample on four ports, the table selected at the top,
                           no lane-pass select and its own scan ports
``dbf_pkg``                rtl/dbf8k/dbf_pkg.sv, ``LUMA_LANES`` = 4, so
                           ``LANE_PASSES`` = 1 and ``LATENCY`` = 14, nine status flags
``dbf_frame_ctrl``         shared, unchanged
``dbf_output``             shared, with one lane pass, so no holding register
``dbf_linebuf``            rtl/dbf8k/dbf_linebuf.sv, with a spare word behind the luma write
                           buffer and no classifier read for a line's last beat once the
                           next line has begun (see Access schedule at four lanes)
``dbf_recip``              shared, the only file that the lane block reads besides its own
others                     shared, unchanged
=========================  ==================================================================

The 8K60 part's ``dbf_lane`` is not used. Each lane takes one pixel of every
beat, luma lane i the pixel at column 4j+i of input beat j, and the chroma
lanes take Cb and Cr. The lanes share the window, its classes and the
configuration's tables, as in the 8K60 part.

Rate and latency
----------------

With one lane pass a beat stays at the window for a single cycle, so the
source may send a video beat in every cycle and lines back to back. A line
of 192 beats then takes 192 cycles. An 8K120 picture (7,680 x 4,320 pixels at
120 Hz) is 3.98 G pixels/s. Filtered in stripes of 704 output columns, each
read as 768 columns, and with 64 extra input lines a stripe, it needs
3.98 x 768/704 x 4,384/4,320 = 4.41 G pixels/s. Four pixels every 709 ps
give 5.64 G pixels/s, so 8K120 uses about 78% of the cycles.

The output beat leaves at stage 14, and L = 14 (``LATENCY`` =
``RESULT_STAGE`` + ``LANE_PASSES`` = 13 + 1). No beat is dropped as too soon,
and ``beat_too_soon`` (flag 7) stays clear.

The settings switch as in Settings. With one pass each beat uses the lane
tables and the dither strength once. A start of frame may follow the last
beat of a frame in the next cycle, and the lane tables still switch when the
start-of-frame beat enters stage 5, after that last beat has taken them into
``table_6``.

Lane block ports
----------------

=================  ===  ====  ====================================================================
Port               Dir  Bits  Function
=================  ===  ====  ====================================================================
``core_clk``       in   1     the lane's gated clock, from its gate at the top
``taps``           in   330   33 window taps of 10 bits, ``taps[4]`` is the centre sample
``centre_copies``  in   30    the centre sample again, three copies of 10 bits
``centre_table``   in   64    range-weight table of the centre class, 16 entries of 4 bits,
                              selected at the top
``result``         out  12    r, registered at stage 13
``scan_en``        in   1     scan shift enable
``scan_in``        in   2     inputs of the block's two chains
``scan_out``       out  2     outputs of the block's two chains, 0 until they are stitched
=================  ===  ====  ====================================================================

The block has 442 signal pins, and with its two supply pins (VDD and VSS)
444 pins in its abstract.

The class select stands at the top because the four pixels of a beat lie in
one 8-pixel segment and share its class. One select of four tables therefore
serves the four luma lanes and one serves the two chroma lanes. A block takes
64 table pins instead of the four tables (256 pins) and the class (2 pins),
and 442 signal pins instead of 636. This removes 192 table pins a block and cuts the table pins over the six
blocks from 1,536 to 384. The class register's fan-out also stays at the top,
where the flow can copy the register. Inside a lane the class would reach 64
select bits behind one port, more than 32 sinks that no copy at the top
could split.

The centre sample enters on four ports because it feeds 32 ring subtractors
and ``pixel_6`` in every lane. A register that drives one port drives every
sink behind it, so one centre register would drive at least 34 sinks counted
through the boundary. The ring taps are the 32 taps other than the centre, in
tap order with tap 4 left out, and each port serves a group of eight.

=====================  =================================  ================  =====
Port                   Feeds                              Ring taps         Loads
=====================  =================================  ================  =====
``taps[4]``            ``pixel_6[4]`` and ring group 0    taps 0 to 3 and   9
                                                          5 to 8
``centre_copies[0]``   ring group 1                       taps 9 to 16      8
``centre_copies[1]``   ring group 2                       taps 17 to 24     8
``centre_copies[2]``   ring group 3                       taps 25 to 32     8
=====================  =================================  ================  =====

The RTL ties the four centre ports of a lane to the one window register. The
top's flow drives each port from its own copy of that register and lists
every copy with its source in the clone list, so that no top register drives
more than 32 sinks counted through the boundary (cell input pins, through
buffers and inverters, as the fanout report counts them).

Pipeline
--------

Stages 1 to 5 and 14 are at the top, and stages 6 to 13 inside the lane
block. Stages 1 to 5 are as in Pipeline, and the lane stages as in the 8K60
lane, except that stage 6 inside the block holds no lane-pass select and no
table select.

=====  =======  ==================================  ======================================
Stage  Level    Registers                           Work ahead of the registers
=====  =======  ==================================  ======================================
1-5    top      as in the 8K60 part, window taps    as in the 8K60 part
                and centre classes at stage 5
6      lane     ``pixel_6``, ``index_6``,           range index of every ring tap inside
                ``table_6``                         the block, and the class-table select
                                                    at the top
7-13   lane     as in the 8K60 lane, ``result``     as in the 8K60 lane
                at stage 13
14     top      output registers at the east pins   dither add, clip and packing
=====  =======  ==================================  ======================================

Three paths cross the boundary in the functional mode.

====================================  ==========================  =====================  =====
Path                                  Launched at the top         Captured               Stage
====================================  ==========================  =====================  =====
``taps``, ``centre_copies``           window tap registers and    ``pixel_6``,           6
                                      the centre copies           ``index_6``
``centre_table``                      centre class register,      ``table_6``            6
                                      through the table select
``result``                            (inside) result register    output registers       14
====================================  ==========================  =====================  =====

The data inputs of the table select come from the configuration's staged
lane tables, which change only when a start of frame enters stage 5.

Boundary budgets
~~~~~~~~~~~~~~~~

Each path is split between the levels by the input and output delays of the
lane's constraints. Both levels count their budgets from the mean clock
arrival at their own registers, as the sign-off command takes port budgets,
so the block's internal insertion belongs to neither share: the top
delivers the lane's clock pin early by that insertion, and the lane's own
run moves its port budgets by it. The budgets below come from the top's first detailed placement with the
lane's routed views, read at SS by scripts/lane_budgets.tcl (``make
lane-budgets``): each is the top's latest arrival at the pins, or the output
path's need, plus 10 ps for the skew of the top's tree and its wire detours.
The project's flat timing of both levels confirms them (runs/dbf8k_hierarchy.rst).

================================================  ============  ===========  ============
Path                                              Top (ps)      Uncertainty  Lane (ps)
================================================  ============  ===========  ============
window register to ``taps``, bits 0 to 9          181 to 300    21           507 to 388
centre copy register to ``centre_copies``         96            21           592
class register to ``centre_table``                483           21           205
``result`` to the output registers                502           21           186
================================================  ============  ===========  ============

The lane's share is the period less the top's share and the setup
uncertainty.

* Taps. The ring subtractors ripple from bit 0, so the lane needs the low
  bits first, and the top's repair left the high bits later (171 ps at bit 0,
  290 ps at bit 9 on the placed top). Each bit therefore has its own budget.
  A single budget would give bit 0 the 300 ps of bit 9.
* Centre copies. Each centre copy port has a register of its own in the
  top's window, a copy of the centre register that loads as it does. The
  top's register copy stage places each one beside its pin, so the top needs
  only its clock to output and a short wire.
* Table. Only ``table_6`` reads the port inside, so the top takes the larger
  share: the class register and its copies, the four-way select and a net to
  the farthest lane (473 ps at the farthest chroma lane).
* Result. The result register stands at its pin, so the block needs only its
  clock to output and the port buffer. The top takes the wire to the output
  registers at the east pins, the dither term, add and clip, and setup.

Access schedule at four lanes
-----------------------------

The access schedule of the line buffer (Access schedule) holds for every
pattern of beats, gaps and line lengths at a beat in every cycle. Two
patterns break the two-lane line buffer at this rate, so at four lanes the
line buffer differs in two points, both in the part's own copy,
rtl/dbf8k/dbf_linebuf.sv, and in the shared rtl/dbf_linebuf.sv built at four
lanes (``WRITE_SPARE``):

* the classifier's read for the last beat of a line is not issued when beat 0
  of the next line is at stage 2 in the same cycle (``above_issue``)
* a luma word that completes while the write buffer still waits goes into a
  spare word (``spare_data``), which moves into the write buffer as soon as
  that is empty

Cycles below are counted as in Pipeline: a read is issued by the beat at
stage 2, the classifier's read by the phase-0 beat at stage 3, and a word
completes in the cycle in which its phase-5 beat is at stage 9, so it waits
from the next cycle on.

Short line before the next line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input line n is cut short after 6k+1 beats (k = 0 to 31), so its last beat,
beat 6k, has phase 0 and carries TLAST. Beat 0 of line n+1 of the same frame
is on the pins in the next cycle. The classifier's read of line n-1 for beat
6k would be issued in the same cycle as the stream reads of beat 0 of line
n+1, and when (n+1) mod 8 is 2 or more, both address the macro that holds
lines n-1 and n-63. The two-lane line buffer would serve the stream and lose
the classifier's read. At four lanes the line buffer does not issue it, because its word could not be
used: port 3 carries row +8's word in the next cycle, and beat 6k opens a
segment that line n never completes, while a class is formed only on a
segment's second beat. No class or count changes, and the assertion that no
stream read meets a classifier read has no exception.

The run ``short_line_c10`` holds 30 such pairs. Every output beat and status
packet equals the model's.

=========================================================  =====================
Check in ``short_line_c10``                                Result
=========================================================  =====================
pairs of a short line and the next line for every          30 pairs, k from 0 to
(n+1) mod 8 from 2 to 7, with small and large k            31, one each
output beats that use row -32's word 0 of line n-63        equal to the model
(beats 8 to 13 of output line n-31)
status packet and class counts of a frame of such pairs    equal to the model
=========================================================  =====================

Write starvation
~~~~~~~~~~~~~~~~

A line of one or two beats reads the macro of its own group of eight lines
in every cycle it spans: the row -32 stream at beat 0, and the classifier's
read of the line above in the next cycle, which is beat 0 of the next line's
cycle for a line of one beat. Back to back, such lines keep that macro busy
without a break. When they follow a whole line of the same group, the last
words of that line cannot be written. In an 80-line frame with line 40 whole
and lines 41 to 46 of one beat, the last beat of word 30 of line 40 is at
stage 2 in cycle c. The word waits from c+8 and finds the macro read in every
cycle up to c+13, when word 31 completes. The two-lane line buffer at this
rate loads word 31 over word 30, and word 30 is never written. Output line 32
differs from beat 178 on, and five lines of one beat or five of two beats
fail the same way. At two lanes beats are two cycles apart, so this cannot
happen.

Adding cycles to the schedule was not an option, because the rate is fixed by
the source. Letting a write take the slot of a classifier read whose word is
never used frees no cycle here, because a one-beat line's classifier read
already meets the next line's stream read, and the stream reads of beat 0
must be served. A second word of write buffering is therefore added (258
registers). To keep the read decode off the 246-bit load enables, the choice
between the write buffer and the spare depends only on registers: a word that
completes while the buffer is busy goes to the spare even if the buffer's
word is written in that cycle, and it then reaches the buffer one cycle
later.

The spare is never needed for more than one word, by the following argument.
Let words C1, C2, ... complete in cycles b1 < b2 < ..., with at least six
cycles between them, and let the phase-3 and phase-5 beats of word Ck be at
stage 2 in cycles f3(k) and f5(k) = b(k) - 7.

1. In f3(k) and f5(k) no luma macro is read. The beat at stage 2 has phase 3
   or 5 and issues no stream read. The beat at stage 3, if any, is the one
   before it in the same word, with phase 2 or 4, so no classifier read is
   issued either. A waiting word in the write buffer is therefore written in
   both cycles.
2. f3(k+2) comes at least three cycles after b(k) + 1, because the beats of
   word C(k+2) follow the phase-5 beat of C(k+1), which is at stage 2 in
   b(k+1) - 7 >= b(k) - 1.
3. By induction, every word before Ck has been written by f5(k+1), which lies
   before f3(k+2). In f3(k+2), Ck is therefore in the write buffer and is
   written, or it is in the spare with the buffer empty, moves into the buffer
   and is written in f5(k+2), at least two cycles later. Ck cannot be in the
   spare behind a busy buffer, because the buffer would hold an older word.
4. So Ck has been written by f5(k+2) < b(k+2), and when C(k+2) completes only
   C(k+1) can still wait. C(k+2) goes into a free spare, or into the spare
   while C(k+1) leaves it for the buffer.

The full word's data and the early word still share the register at the
macro data pins. Early writes wait while the buffer or the spare holds a
word, as they wait for the buffer alone at two lanes.

A word can now wait for many cycles, so the reads that could meet it are
covered as follows. The classifier reads word w >= 2 of the line above at
beat 6w of the next line, and word w of a line is read first by the row +24
stream of the line eight lines later, at beat 6w+2. An output that uses row
+24's word 0 also uses word 2 of the same line, because that row's taps lie
24 columns apart and start at column 8, so the line has at least 18 beats.
In every case two of the free cycles of step 1 lie between the cycle after
the word completes and the read, at least two cycles apart: beats 9 and 11 of
the next line for the classifier, beats 15 and 17 of the line itself for
word 0 on row +24, and beats 3 and 5 of the reading line for the other words.
Only the word before it can still wait then (step 3), so the word is written
before it is read. Words 0 and 1 reach the classifier through the early
write, as at two lanes.

Assertions in both line buffers check the schedule in every run: no stream read meets
a classifier read, no word completes while both the buffer and the spare
wait, and the checks of Access schedule. The table gives the cases run at a
beat in every cycle on a line buffer without the spare word and on the copy.

=============================================  ===================  ===================
Case (80-line frame, 192 beats unless named)   Without the spare    Copy
=============================================  ===================  ===================
line 40 whole, lines 41 to 44 of one beat      pass                 pass
lines 41 to 45 of one beat                     write lost, fails    pass
lines 41 to 46 of one beat                     write lost, fails    pass
lines 41 to 45 of two beats                    write lost, fails    pass
lines 41 to 46 of three beats                  pass                 pass
=============================================  ===================  ===================

Clocking
--------

``core_clk`` enters at the south-west corner. A trunk runs to the tree root
in the middle of the central region, and the tree fans out from there to the
top's registers, the memory gates and the six lane gates. Each lane gate
stands beside its block's clock pin, has ``scan_en`` on its test enable and
drives only that pin. The block's own tree is balanced inside the block from
its clock pin. The other gates and their enables are as in Clocking and
clock gating, with six lane gates instead of three, and with the gates of
Clock gates of the 8K120 part below.

The top's tree counts each lane clock pin as a sink that lies deeper by the
block's internal insertion, read from the block's timing view, and so
delivers the pin that much early. The views are written one corner a session
from constraints without a driving cell on the clock port. Otherwise the
timing model counts that cell (about 25 ps) into every arc, and the top would
clock the lanes that much early, which costs skew and setup on the stage-6
crossings.

Insertion is counted from the ``core_clk`` pin to every register and macro
clock pin of both levels, and must be at most 380 ps at SS. The budget below
is derived from the 8K60 part's placed tree (Clocking and clock gating) and
is a first estimate. The tree root stands east of the luma blocks at
mid-height, about 327 um from the corner along the trunk against about 307 um
on the 8K60 die, so the trunk gets 101.8 x 327/307 = about 108 ps.

==============================================  ======  ====================
Part of the clock path                          Budget  8K60 placed tree
==============================================  ======  ====================
trunk, pin to the tree root                     110     101.8
top tree above the lane gates                   85      79.1
lane clock gate                                 45      40.2
block tree, clock pin to the flops, with leaf   105     91.7 (tree below the
nets (three levels)                                     gates and leaf net)
total, placed                                   345     312.8
routing                                         35
limit at SS                                     380
==============================================  ======  ====================

The 8K60 part's routed tree read 346.0 ps at SS at release 1.3, about 33 ps
above the placed tree, which the routing line covers. The top's own farthest
sinks, in the west of the luma field, lie about 222 um from the root against
about 204 um in the 8K60 part.

The skew must be at most 60 ps over every register and macro clock pin of
both levels, at every corner. The block's tree holds its own flops within
15 ps, and the top holds its sinks and the lane pins (each taken with the
block's insertion) within 45 ps, against the 8K60 part's routed 40.5 ps at
SS. The project's clock report measures insertion and skew on the flat
timing of both levels and reads the arrival at each lane pin.

On the routed layouts at the freeze the block's tree takes 117 ps at SS
(12 ps over its budget, with the lane gate's output transition at the clock
pin, review finding V8), and the top delivers the lane pins at 220 to 224 ps,
so the lanes' flops arrive at 337 to 342 ps on average, 6 to 10 ps ahead of
the mean of the top's own sinks (348 ps). Over
every sink of both levels the insertion is 367.0, 296.5 and 259.5 ps and the
skew 43.6, 36.3 and 34.9 ps at SS, TT and FF (runs/dbf8k_signoff.rst). Each
lane's flat insertion lies within 0.6 ps of its view's. The top rebuilt at
commit 57ac481 delivers the lane pins at 204 to 218 ps at SS, its own sinks
at 334.5 ps on average, and over every sink of both levels 353.9, 285.5 and
249.7 ps of insertion with 35.7, 32.4 and 32.3 ps of skew (runs/release_2_0.rst).

Clock gates of the 8K120 part
-----------------------------

The 8K120 part takes a beat in every cycle of a line, so a register that is
clocked in every beat but loads less often costs its clock pin and its leaf of
the tree for nothing. Beside the 8K60 part's gates (Clocking and clock gating),
the 8K120 part gates the following registers on their own loads. Each gate is a
``dbf_clock_gate`` on ``core_clk`` with ``scan_en`` on its test enable, and each
enable is formed in the cycle of the load from registers, as for the advance
gate.

=======================  ==================================================  =====  ==================
Gate                     Enable                                              Gates  Registers
=======================  ==================================================  =====  ==================
configuration            reset, or a registered flag set behind a            1      configuration
                         configuration or start-of-frame beat at stage 1             registers
                         and while a start of frame is in stages 2 to 11
stream word, per row     ``buffer_enable & stage_valid[4]`` and the row's    16     one stream word
                         load phase (luma every sixth beat, chroma every             each
                         twelfth)
window ring slot         ``buffer_enable & stage_valid[4]`` and the slot's   30     one ring slot each
                         write pointer bit
chroma write word        ``buffer_enable & chroma_complete``                 1      chroma write data
                                                                                    and address
spare word               ``buffer_enable & spare_load``                      1      spare word
early word               ``buffer_enable & early_complete``                  1      early word
early collect            ``buffer_enable & stage_valid[3]`` in words 0 and   1      early collect
                         1 of a line
=======================  ==================================================  =====  ==================

The configuration gate of the 8K60 part is open while any beat is at the input
registers, and so through every line. Every configuration register loads only
in reset, on a write or pattern beat one cycle behind its configuration beat,
or at a stage of the start of frame's run, so the 8K120 part opens the gate
only for those cycles. ``dbf_frame_ctrl``'s own ``config_enable`` is left
unused, and the shared files are unchanged.

Each stream word register is held from its read until the row's next read,
where it used to shift by a group (luma, 40 bits) or a pair (chroma, 20 bits)
every beat. A one-hot position per row, on the advance clock, selects the
group that the beat takes. The position starts at the first group on a load
and moves one place a beat, and past the last group it selects nothing, so
the lead is zero, exactly as from the shifted word. The window rows that lie
two to four groups from the centre (dy = -32 to -16 and +16 to +32) keep their
taps at stages 0, 2R and 4R in registers and hold the 2R - 1 stages between
two taps in a ring of 2R - 1 slots. A one-hot write pointer, reset to slot 0
and stepped once a beat, names the slot that each beat writes, and the next
tap loads that slot in the same beat before it is written, so each tap still
gives the sample 2R beats behind the one before it. Only the slot being
written is clocked. The pointer is reset, so a reset in mid-line leaves the
rings' old samples in other slots than the shift registers would have left
them. Those samples lie before the new line's first beat, where no output
reads its taps.

The early collect is read only as a word 0 or 1 completes, and the five beats
ahead of that are the word's own, so it no longer takes the beats of later
words. The other gated registers loaded under the same conditions before,
through a hold multiplexer on the buffer clock.

Reset opens the configuration gate directly, from the configuration unit's
copy of the internal reset, so that every configuration register is cleared
from the first cycle of the reset. The flag behind it is cleared by reset.
The other new gates stay shut in reset, because nothing that they clock has a
reset, like the advance and channel gates. The ring pointers are reset on the
free-running clock. The stream positions have no reset, like the words that
they select. After power-up or scan shift a position is arbitrary until its
row's first load, which gives the same arbitrary lead as an unloaded word.

Power grid
----------

The chip's grid is on M8 and M9, and signal routing stays on M1 to M7 at both
levels. The lane block has M1 and M2 rails and M5 straps, and its straps are
its supply pins. The top's grid runs on M6 and M7 over the blocks and joins
the block straps where its M6 straps cross them.

Static IR drop is at most 3% per rail from the chip's grid to any cell. The
top's check measures the drop from the grid to the lane blocks' supply pins
and the lane's check from those pins to its cells, so the two add. The 3% is
shared out as follows.

=======  =====================================  =====  ============
Level    Path                                   Share  mV at TT
=======  =====================================  =====  ============
top      chip grid to the lane blocks' supply   2.0%   14
         pins, and to every cell of the top
lane     its supply pins to its cells           1.0%   7
sum      chip grid to any lane cell             3.0%   21
=======  =====================================  =====  ============

The 8K60 part measured 1.13% on VDD and 1.59% on VSS at release 1.3, flat,
from the feed points to every cell. The lane's own part of that path is
short, because no cell lies farther than half a strap pitch from an M5
strap, and the top feeds six lanes instead of three, at a beat in every cycle,
through the same chip grid, so the top takes the larger share.

The shares are limits of the locked limits files: ``ir_drop_pct = 2.0`` for
``dbf8k_top`` and ``ir_drop_pct = 1.0`` for ``dbf_lane_block``, so each
level's sign-off fails on its own share. The cross-level report ``make
dbf8k-ir-sum`` (part of ``make dbf8k-reports``) adds the top's drop at each
lane copy's supply pins to the lane's own worst drop and holds the sum to 3%.
The memories count 2.5 mW per 256x256 and 0.8 mW per 256x64, and each lane
copy its power in the sustained window of the top's workload, where the line
buffer is full and every line gives output (signoff/dbf8k_top.toml).

Lane block floorplan
--------------------

The outline was sized before the first placement from the trial synthesis
(1,479 um2 of cells) times the 8K60 part's factor of 1.16 for scan flops,
taps and repair, plus about 15 um2 of clock tree, at 70%, and it held: the
routed block carries 1,761 um2 of cells (12,212 cells, the spare pool
included), 71.0% of its outline. The 63% of the requirements is a rule for
the top's outline, and the lane's density is set by its own global route on
M2 to M5, which closes without overflow.

=================  ==============================================================
Item               Setting
=================  ==============================================================
outline            54.00 x 45.90 um (1,000 sites by 170 rows)
signal layers      M2 to M5, so that the top can route over the block on M6 and M7
pins               437 signal pins on M4 at the east edge, on every second track
                   (0.096 um) from y = 2.03 to 43.88 um; ``scan_en``, ``scan_in``
                   and ``scan_out`` on M5 at the south edge, between the straps
pin order          from south to north: ``result``, tap rows 8 to 5, the centre
                   row with ``core_clk`` and ``centre_copies``, rows 3 to 0,
                   ``centre_table``
supply             M1 and M2 rails, M5 straps (0.12 um wide, 5.4 um pitch) as the
                   VDD and VSS pins
clock              its own tree from ``core_clk``
scan               two chains of 742 flops, stitched by location
spare cells        nine clusters, 1.1% of the cell area, every cell within 15 um
=================  ==============================================================

The east edge of 45.90 um has 956 M4 tracks at 0.048 um, so the 437 pins on
every other track take 42 um of it.

Top floorplan
-------------

The outline is 419.04 x 209.52 um, 2:1 with the long side east-west, fixed at
the RTL freeze. Utilization is the area of the standard cells of every
level, each lane copy counted by its own cells, plus the 13 memories, over
the die. The routed layout at the freeze held 10,839 um2 of the top's own
cells (taps and spares included), six lane copies of 1,761 um2 and the
memories' 34,218 um2, 55,623 um2 in all, which needs 88,290 um2 at 63%, a
height of 210.1 um. The height is rounded to 209.52 um, 776 rows of 0.27 um
and 97 steps of the 2.16 um grid on which the blocks stand (review finding
V3), which gives 63.4%. Tools that count each block by its outline read
about 68%. The floorplan check holds both the numbers of the outline and the
project's utilization.

The memories keep the 8K60 arrangement: two mirrored pairs of luma memories
in each row of the west field, one mirrored pair of chroma memories in each
row at the east edge and the dither memory at the north edge against the
chroma field. Each field holds one memory flush with the south edge and one
flush with the north edge, so the band between the rows is
209.52 - 2 x 84 = 41.52 um high (y = 84.00 to 125.52 um).

===============  ==================  ==================================================
Column           x (um)              Contents
===============  ==================  ==================================================
luma field       0 to 161            luma memories and their channels
luma blocks      163.30 to 217.30    four luma lanes in R0, pins east
window           217.30 to 265.46    window tap registers, centre copies, class and
                                     table registers and the table select, classifier,
                                     configuration, frame control, lane gates
chroma blocks    265.46 to 319.46    two chroma lanes in MY, pins west
dither           321.82 to 338.54    dither memory at the north edge, output stage
                                     below it
chroma field     338.54 to 419.04    chroma memories
===============  ==================  ==================================================

Two luma blocks stand at the south edge (y = 2.16 and 49.68 um) and two at
the north edge (y = 114.48 and 162.00 um), which leaves a channel of 18.90 um
between the pairs inside the band. The chroma blocks stand at y = 2.16 and
162.00 um, clear of the band. Every origin lies on the 2.16 um grid in y, so
that the blocks' M4 pins meet the top's M4 tracks, and on the sites in x. The
south blocks stand one grid step above the edge, because their scan pins on
M5 at the south edge must be reached from below. A halo of 1.2 x 2.2 um round
the memories and blocks keeps cells off their pins and closes the slivers of
rows beside them, where no spare cluster fits.

The input path runs east from the west pins in the band and through the
luma channel, and the output path from the window region through the band to
the output registers at the east pins. The top routes over the blocks on M6
and M7, where its straps also meet the blocks' M5 straps. The two block
columns, 48 um apart, hold the window between them, so the tap registers
stand beside the pins of the lanes they feed. The table select stands
central to the lanes that read it.

Scan
----

Every flop is a scan flop. The top keeps 16 chains at 100 MHz in the
``shift`` mode. Each lane copy's two chains of 742 flops are segments of the
top's chains, stitched by location after the top's global placement, so 12
chains take one lane segment each and fill up with top flops, and four hold
top flops only. The 18,395 top flops and 8,904 lane flops make chains of
1,706 and 1,707 flops. Every chain starts and ends at a top flop. The scan
shift simulation runs through every chain on the flat netlist of both levels.

Verification
------------

The top's testbench, tb/dbf8k_tb.sv, follows tb/dbf_tb.sv. It compares every
output beat and status packet with the release 1.3 reference model at four
lanes (L = 14, video beats in any cycle), checks the latency of every beat
and has the following runs. model/gen_cases_8k120.py writes their cases into
tests/cases/8k120/.

==================  =================================================================
Run                 Covers
==================  =================================================================
release runs        ``workload``, ``frames``, ``errors``, ``reset``, ``gaps``,
                    ``noconfig``, ``classes`` and ``start_config`` of the release
                    bench, at the derivative's rate: beats that the 8K60 part takes
                    at most every other cycle may come in consecutive cycles, and in
                    ``errors`` the beats that two lanes drop as too soon are taken
                    into lines, with pairs of short lines in consecutive cycles
workload_8k120      a frame of 80 lines of 192 beats back to back, then vertical
                    blanking, so that video beats fill 78.0% of the cycles; the
                    activity for power at both levels
short_line_c10      the cases of Access schedule at four lanes
short_lines_write   full lines followed at once by runs of 4 to 8 lines of 1, 2 and
                    3 beats, at every position in a group of eight lines
short_lines_random  a seeded random mix of full and short lines, idle cycles,
                    frame starts and packets at a beat a cycle
==================  =================================================================

``line_cycles`` is the interval between the first beats of consecutive
output lines of a frame, measured in ``workload`` and ``workload_8k120``,
where lines run back to back. Every interval must be the same and equal 192.
No run may raise ``beat_too_soon``. The lane block has no bench of its own. It
is tested where it stands, by the top's bench on the RTL and on the netlists
of both levels, and the top's sign-off checks the lane with its ``levels``
check. Directed tests outside the bench cover the early write of a short
line (``make dbf8k-early-write``) and a reset while the spare write word is
full (``make dbf8k-reset-spare``), each with a bad input that must fail, and
``make dbf8k-stress`` runs the random mix over many seeds.

Targets
-------

Every target must be met on the routed layouts of a clean rebuild of both
levels. The limits stand in signoff/dbf8k_top.limits.toml and
signoff/dbf_lane_block.limits.toml. The measured figures are recorded in
runs/, and none is given here.

==================  ================================  ============================================
Target              Limit                             Measured by
==================  ================================  ============================================
latency             at most 18 cycles, the same on    testbench figure ``latency_cycles`` on
                    every beat (14 by design)         every output beat of every run
throughput          at most 192 line cycles and at    testbench figures ``line_cycles`` and
                    least 4 luma lanes                ``luma_lanes`` in ``workload_8k120``
setup and hold      no negative slack                 sign-off command at each level, both
                                                      modes, SS and FF, and the project's flat
                                                      timing of both levels
port budgets        as in Ports of the 8K60 part      sign-off command at the top
boundary budgets    as in Boundary budgets            each level's sign-off, and the flat timing
clock insertion     at most 380 ps to every sink of   the project's clock report on the flat
                    both levels                       timing, every corner
clock skew          at most 60 ps                     the same report
stage balance       at most 106 ps over both levels   the project's stage-balance report on the
                                                      flat timing, at SS
fanout              at most 32 sinks for every        the project's fanout script over both
                    filter-pipeline register,         levels, which also writes the clone list
                    counted through the boundary
SLVT                at most 28% of the cells of both  the project's script on the final netlists
                    levels, every copy counted
outline             2:1, long side east-west, 63%     the project's floorplan check in CI
                    at the top, fixed at RTL freeze
pins, orientation   as in Lane block floorplan, Top   the same floorplan check
and layers          floorplan and Scan
static IR drop      3% per rail: 2.0% at the top,     sign-off ``ir`` at each level, and the
                    1.0% in the lane, and the sum     project's summing script
routing layers      M1 to M7 at the top, M2 to M5     sign-off command and the floorplan check
                    for the lane's signals
scan                16 chains within one flop, every  the project's scan shift simulation on the
                    chain shifts                      flat netlist
reset               no unknown control output after   the project's four-state simulation
                    reset
spare cells         as in Spare cells and fill, at    the project's spare report
                    each level
==================  ================================  ============================================

The clone list names each cloned register with its source register. The
centre copy registers are RTL registers of the window and are not in it. It
is handed over with the stage-balance report.
