Lammergeier-DBF interface
=========================

This document gives everything that is seen at the ports of ``dbf_top``:
the stream formats, the configuration registers and packets, the status
packet, the filter arithmetic, the error cases and the reset. A testbench or
a reference model can be written from it alone. Numbers in this document are
decimal unless they carry a ``0x`` prefix.

Ports
-----

Every port is synchronous to the rising edge of ``core_clk``.

====================  =====  ====  =====================================================
Port                  Dir    Bits  Function
====================  =====  ====  =====================================================
``core_clk``          in     1     core clock, 709 ps
``core_rst_n``        in     1     synchronous reset, active low
``s_axis_tvalid``     in     1     input beat valid
``s_axis_tdata``      in     64    input beat data
``s_axis_tuser``      in     2     bit 0 start of frame, bit 1 configuration packet
``s_axis_tlast``      in     1     end of line or end of packet
``m_axis_tvalid``     out    1     output beat valid
``m_axis_tdata``      out    64    output beat data
``m_axis_tuser``      out    2     bit 0 start of frame, bit 1 status packet
``m_axis_tlast``      out    1     end of line or end of packet
``scan_en``           in     1     scan shift enable, 0 in functional mode
``scan_in``           in     16    scan chain inputs
``scan_out``          out    16    scan chain outputs, 0 until the chains are stitched
====================  =====  ====  =====================================================

There is no TREADY in either direction. The block accepts every valid input
beat, and the receiver must accept every output beat.

Clock
-----

``core_clk`` has a period of 709 ps and enters at the south-west corner. The
block's clock latency is the delay from the ``core_clk`` pin to the clock pin
of every register and memory, with the transition that a
``BUFx2_ASAP7_75t_R`` port driver gives the pin (about 52 ps at SS). The
driver's own delay lies ahead of the pin and is not part of the latency. The
latency must be at most 380 ps at SS, and the skew over all sinks at most
60 ps at every corner. ``scripts/clock_report.tcl`` measures both on the final
layout with the sign-off extraction, one corner a session and without the
on-chip-variation derate.

Video stream
------------

A frame is one vertical stripe of N input lines of 768 luma columns, 4:2:0,
10 bits a sample. Lines are numbered 0 to N-1 from the start of frame, and
columns 0 to 767. A line is 192 beats. Beat b of line y carries:

==============  ==========================================================
TDATA bits      Content
==============  ==========================================================
[9:0]           luma, column 4b
[19:10]         luma, column 4b+1
[29:20]         luma, column 4b+2
[39:30]         luma, column 4b+3
[49:40]         Cb of chroma column 2b + (y mod 2), chroma line y/2
[59:50]         Cr of the same pair
[63:60]         reserved, sent as 0 and ignored
==============  ==========================================================

A chroma line c has 384 pairs. Its even columns arrive on luma line 2c and its
odd columns on luma line 2c+1.

TUSER[0] is 1 on beat 0 of line 0 and 0 on every other video beat. TUSER[1] is
0 on video beats. TLAST is 1 on beat 191 of every line.

The block is built with two luma lanes (``LUMA_LANES`` = 2), so the source
may send a video beat at most every other cycle, with lines back to back at
that rate (384 cycles a line), and may leave any number of further idle cycles
between beats and between lines. Configuration beats may arrive in any cycle.
A video beat in the cycle after a video beat that was taken into a line is
dropped and sets ``beat_too_soon``. A beat that is too soon raises only
``beat_too_soon``, and a start of frame that is too soon starts no frame. With
four luma lanes the source may send a
video beat in every cycle and that rule does not apply.

Output stream
-------------

The output has the same format. Output pixels keep their input coordinates.
Output line y, for 32 <= y <= N-33, carries luma columns 32 to 735 as 176 beats
numbered k = 8 to 183. Beat k of output line y carries luma columns 4k to 4k+3
of line y and the chroma pair of chroma line y/2, column 2k + (y mod 2). Its
TUSER[0] is 1 on beat k = 8 of line 32 only, and its TLAST is 1 on beat k = 183.
TDATA[63:60] and TUSER[1] are 0 on video beats.

Output beat k of line y leaves exactly L cycles after the input beat k+8 of
line y+32 was on the pins, where L is the latency in the table below. Output
line y therefore leaves while input beats 16 to 191 of line y+32 arrive, with
the same gaps as the input. Input lines 0 to 63 produce no output.

=========================  ======  =====================================
Figure                     Value   Note
=========================  ======  =====================================
latency L                  15      cycles, for luma and chroma alike (14 with
                                   four luma lanes)
input lines per output     1       output line y during input line y+32
reset-to-accept delay      2       cycles, see Reset
minimum reset length       2       cycles
=========================  ======  =====================================

While ``m_axis_tvalid`` is 0, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0.

Filter
------

Luma and chroma use the same filter. For chroma, every figure below is taken
in chroma lines and in chroma columns of one parity, as follows.

Taps
~~~~

The window of the output sample at column x of line y has 33 taps on nine
rows, at line offsets dy = -32, -24, ..., +24, +32:

* the centre row dy = 0 has nine taps, at columns x-32, x-24, ..., x+32;
* every other row has three taps, at columns ``x-|dy|``, ``x`` and ``x+|dy|``.

For chroma, the output pair at column u of chroma line c has its taps on the
chroma lines c+dy/2 and at the chroma columns u + dx/2, with the same dy and
dx as luma. All taps of a pair are of the parity of u. Cb and Cr are filtered
separately, with the same taps.

The centre sample is the tap at dy = 0, dx = 0, called p_c.

Range weights
~~~~~~~~~~~~~

For each tap p the range index is ``i = min(|p - p_c| >> 2, 15)`` and the
weight is ``w = T[k][i]``, a 4-bit entry of the table of class k, where k is
the class of the centre sample (see Classes). Luma and chroma each have four
tables of 16 entries.

Normalisation
~~~~~~~~~~~~~

``S = sum(w * p)`` and ``W = sum(w)`` over the 33 taps, so S < 2^19 and
W <= 495. The filtered value r has 12 bits, 10 integer and 2 fraction bits::

    r = (S * R[W] + 2^17) >> 18      for W >= 1
    r = p_c << 2                     for W = 0

    R[W] = floor((2^20 + floor(W / 2)) / W),   1 <= W <= 495

R[1] is 2^20, and R fits in 21 bits. r never exceeds 4093.

Dither
~~~~~~

The dither pattern D is 64 x 64 entries of 4 bits. Luma sample (x, y) uses
entry D[y mod 64][x mod 64]. On output beat k of line y, Cb uses
D[(y+32) mod 64][(4k) mod 64] and Cr uses D[(y+32) mod 64][(4k+2) mod 64].

With the 4-bit dither strength s, the dither term t and the output o are::

    t = floor(((2 * d - 15) * s) / 8)     (t = 0 when s = 0)
    v = r + t
    o = 0       if v < 0
    o = 1023    if (v >> 2) > 1023
    o = v >> 2  otherwise

where d is the pattern entry. With s = 0 the pattern is never read into the
result, so an unwritten pattern cannot reach the output.

Classes
-------

The classifier assigns one of four classes to each 8-pixel luma segment of
every input line. Segment g of line y covers columns 8g to 8g+7 (g = 0 to 95).
Its 16 steps are::

    h_i = |p(y, 8g+i) - p(y, 8g+i-1)|     i = 0 to 7
    v_i = |p(y, 8g+i) - p(y-1, 8g+i)|     i = 0 to 7

where column -1 stands for column 0 and, on line 0, line -1 stands for line 0,
so those steps are 0. A step d falls into bin ``(d >= T1) + (d >= T2) + (d >= T3)``,
and H[0] to H[3] count the 16 steps in each bin. With the count threshold K::

    class = 3   if H[3] >= K
    class = 2   else if H[2] + H[3] >= K
    class = 1   else if H[1] + H[2] + H[3] >= K
    class = 0   otherwise

A luma sample takes the class of its own segment. A chroma pair takes the
class of the luma segment that holds its co-sited luma sample on the line that
carried it: on input beat b that is segment b/2 of that line.

Configuration
-------------

Registers
~~~~~~~~~

Every setting has a shadow copy, written by configuration packets, and an
active copy that the filter uses. Reset clears both copies to the values below.

=========  ===================  ======  =====  ==========================================
Address    Register             Bits    Reset  Content
=========  ===================  ======  =====  ==========================================
0x00-0x07  luma tables          32      0      class k = addr/2, entries 8*(addr mod 2)+n
                                               in bits 4n+3:4n, n = 0 to 7
0x08-0x0F  chroma tables        32      0      the same, addr - 8
0x10       step thresholds      30      0      T1 [9:0], T2 [19:10], T3 [29:20]
0x11       count threshold      5       0      K [4:0], 0 to 16 (17 to 31 act as never met)
0x12       dither strength      4       0      s [3:0]
0x13       frame lines          13      0      N [12:0]; 0 means an open-ended frame
=========  ===================  ======  =====  ==========================================

Unused bits are ignored. Writes to any address that this section and the
next do not list are ignored.

An open-ended frame (N = 0) has no line limit. It ends only at the next start
of frame, which is then not an ``early_frame``.

Frame set
~~~~~~~~~

At every start of frame, the shadow copy as it stands in that cycle (every
configuration beat before the start-of-frame beat included) becomes the active
set of the new frame. The classifier and the frame length use it from line 0.
The lane tables and the dither strength of the previous frame stay in use until
that frame's last output beat has left, so every output beat of a frame is
filtered with the settings of its own start of frame, however short the
blanking between frames.

Dither pattern
~~~~~~~~~~~~~~

The pattern sits in a single-port memory without a shadow. Entry D[r][c] is
word ``4*r + c/16``, bits ``4*(c mod 16)+3 : 4*(c mod 16)``. A word is written
in two halves:

=============  =====================================================
Address        Function
=============  =====================================================
0x1000 + 2m    low half of word m (entries 0 to 7 of the word), held
0x1001 + 2m    high half of word m; writes the word with the held low half
=============  =====================================================

m is 0 to 255. The held low half resets to 0 and is shared by all words, so the
low half must be sent before the high half of the same word.

Pattern writes are accepted only in vertical blanking: from reset until the
first start of frame, and after the last beat of line N-1 (beat 191 of a long
line) of a frame until the next start of frame. Any pattern beat outside vertical blanking is dropped and
sets the flag ``dither_dropped``. The pattern words of output line y are read
while input line y+32 arrives, before its last beat, so an accepted write never
meets a read and never changes an output beat of the frame before it.

Packets
~~~~~~~

A configuration packet is a run of beats with TUSER[1] = 1, ending with the
beat that has TLAST = 1. Each beat is one register write::

    TDATA[63:48]   address
    TDATA[47:32]   ignored
    TDATA[31:0]    data

TUSER[0] on a configuration beat raises only the flag ``start_in_config``
(see Error cases), and a configuration beat never ends a line. A packet whose
first beat arrives while no line is open (see Lines) is applied beat by beat
to the shadow registers. A packet whose first beat arrives inside a line is
dropped whole. It sets ``config_in_line``, and ``start_in_config`` for each
beat with TUSER[0] = 1, whatever else its beats hold. A video beat between the beats of a packet is
taken as video and leaves the packet open.

Status packet
~~~~~~~~~~~~~

Every frame that ends sends one status packet of three beats. If the frame
ended in cycle E (the cycle when the beat that ended it was on the pins), the
packet's beats leave in cycles E+L+1, E+L+2 and E+L+3, after the frame's last
output beat. They have TUSER[1] = 1, TUSER[0] = 0, and TLAST on the third beat:

====  ===========  ===========================================================
Beat  TDATA bits   Content
====  ===========  ===========================================================
0     [15:0]       frame count: frames ended since reset, this one included
0     [24:16]      error flags raised since the previous status packet
1     [19:0]       segments of class 0 in the frame
1     [39:20]      segments of class 1
1     [59:40]      segments of class 2
2     [19:0]       segments of class 3
====  ===========  ===========================================================

Other bits are 0. The frame count wraps, and the segment counts stop at
2^20 - 1. A segment is counted when its last beat (beat 2g+1 of its line) is
accepted in the frame, so a line cut short counts only its whole segments. The flags in beat 0 are the
ones raised up to and including cycle E. If another frame ends before the
three beats have left (in cycle E+L+3 or earlier), that frame sends no
packet, its flags are kept for the next packet, and the frame count still
counts it. When two frames end in one cycle, the packet is the first frame's,
and the second sends none.

Lines and frames
----------------

A line opens with its first video beat and closes after its 192nd beat or at
a beat with TLAST = 1, whichever comes first. A start-of-frame beat (a video
beat with TUSER[0] = 1) begins line 0 of a new frame. A frame ends after the
last beat of line N-1, or at the next start of frame.

Error cases
-----------

Each case has one outcome and one flag. Flags are bits of beat 0 of the status
packet, TDATA[16 + n]. Each flag is raised in the cycle in which the beat that
causes it is on the pins, and ``config_in_line`` with the packet's first beat.

===  ===================  ===============================================  =========================================================
n    Flag                 Case                                             Outcome
===  ===================  ===============================================  =========================================================
0    ``short_line``       TLAST before beat 191                            the line closes; output beats of the missing input
                                                                           beats are not sent, so the output line has no TLAST;
                                                                           see below for later lines
1    ``long_line``        a 193rd video beat before TLAST, other than a    the line closed after beat 191; later video beats up
                          start of frame                                   to and including the next TLAST are dropped, unless
                                                                           one is a start of frame, which is taken as such
2    ``early_frame``      start of frame at a line start before line N-1   the open frame ends there, and the new frame begins
                          has closed (N > 0)
3    ``frame_in_line``    start of frame inside an open line               the line and the frame end there, and the new frame
                                                                           begins with this beat
4    ``extra_line``       a video beat with no open frame                  the beat is dropped (all lines after line N-1, and
                          and no start of frame                            every line before the first start of frame)
5    ``dither_dropped``   pattern beat outside vertical blanking           the beat is dropped
6    ``config_in_line``   packet starting inside an open line              the packet is dropped
7    ``beat_too_soon``    video beat in the cycle after a video beat       the beat is dropped
                          taken into a line (two luma lanes only)
8    ``start_in_config``  a configuration beat (TUSER[1] = 1) with         none: the beat is a configuration beat as before, whether
                          TUSER[0] = 1                                     its packet is applied or dropped
===  ===================  ===============================================  =========================================================

A line cut short stores only its whole memory words: luma columns 0 to
24*floor(b/6)-1 and, of its chroma parity, pairs 0 to 12*floor(b/12)-1, where b
is the number of beats received. Later output whose taps, centre class or
classifier line above use a column that was not stored is undefined, and so
are the class counts of a frame whose classifier used such a line above. The
output of the short line itself, as the newest tap row, is defined. A
``frame_in_line`` cut leaves nothing undefined, because the frame ends there.
The output beats of the cut line's received beats are still sent, without
TLAST, and the cut raises ``frame_in_line`` only.

``start_in_config`` is raised by every configuration beat with TUSER[0] = 1, also
by each such beat of a packet that ``config_in_line`` drops.

A beat after the 192nd beat of line N-1 that has no TLAST before it is dropped
as part of that long line (``long_line``), not as an extra line. TLAST on an
output beat depends only on its position (k = 183).

Shared resources
----------------

=====================================  ==================================================================
Requests                               Outcome
=====================================  ==================================================================
configuration packet and start of      a beat carries one or the other; configuration beats before the
frame                                  start-of-frame beat are in the new frame's set, later ones wait for
                                       the next start of frame
a beat with TUSER[1] and TUSER[0]      a configuration beat; TUSER[0] is ignored, except that it raises
                                       ``start_in_config``
pattern write and pattern read         never meet: writes only in vertical blanking, reads only during
                                       input lines 64 to N-1
two accesses of one line-buffer        never meet: each memory takes at most one access a cycle by
memory                                 schedule, and every word is read for its last tap row before the
                                       input line overwrites it
reset and any transfer                 reset wins; beats in the pipeline are discarded
=====================================  ==================================================================

Reset
-----

``core_rst_n`` is sampled at every rising edge. It reaches the logic through
two register stages, so the logic is in reset from the second cycle after
``core_rst_n`` is first seen low until the second cycle after it is first seen
high.

* The minimum assertion is 2 cycles. Every control, valid and output register
  is then cleared, and every clock gate in front of such registers is open
  while the reset lasts.
* A reset discards every beat and packet in the pipeline, a status packet
  being sent included. Configuration, pattern holding register, frame count,
  flags and histogram return to their reset values. The pattern memory keeps
  its contents.
* If ``core_rst_n`` is high first in cycle R, a beat on the pins in cycle R+2 or
  later is accepted, and a beat in cycle R+1 or earlier is ignored.
* If ``core_rst_n`` is low first in cycle F, output and status beats due in
  cycles F to F+2 still leave, and ``m_axis_tvalid`` is 0 from cycle F+3 until
  the first output beat after reset. A beat on the pins in cycle F or later has
  no effect until the reset ends as above, and every effect of earlier beats on
  registers is cleared. A pattern write whose high half was on the pins before
  cycle F still reaches the pattern memory.

After reset, with no configuration, every table entry is 0, so W = 0 and every
output sample equals its centre sample, and the dither term is 0. The first
start of frame after reset opens an open-ended frame (N = 0).

Scan
----

``scan_en`` = 1 shifts the 16 chains at 100 MHz and holds the memories' chip
enables low. In functional mode ``scan_en`` must be 0.

8K120 part
----------

``dbf8k_top``, the 8K120 part, has four luma lanes and the ports of
``dbf_top``. Everything in this document holds for it as for release 1.3,
except the following.

=============================  ============================================================
Item                           8K120 part
=============================  ============================================================
video beat rate                a video beat may come in every cycle, and lines back to back
``beat_too_soon`` (flag 7)     never raised, because no beat is dropped as too soon
latency L                      14 cycles, for luma and chroma alike
throughput                     one beat a cycle, 192 cycles a line
``start_in_config`` (flag 8)   as in release 1.3
status packet                  beats in cycles E+L+1 to E+L+3, with L = 14
=============================  ============================================================

Idle cycles may still fall anywhere between beats and between lines, and
configuration beats may arrive in any cycle.

Runs of short lines in consecutive cycles keep the line buffer's memories
busy in every cycle at four lanes. The part still stores every whole memory
word of every line, as Error cases states, whatever lines and gaps follow
it, so a full line's output stays defined. The outputs, the status flags and
the frame count are those of the reference model. The class counts are
defined, and equal the model's, as Error cases gives them: they are
undefined for a frame whose classifier used a line above with a column that
was not stored, for example a line of one beat followed by a longer line.
The testbench runs ``short_line_c10``, ``short_lines_write`` and
``short_lines_random`` check this (doc/specification_8k120.rst, Access
schedule at four lanes).
