Lammergeier-DBF design review
=============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. The plan was then fixed for each finding, and the specification
describes the result. Findings R1 to R11 come from the review of the plan, and
S1 from the second review.

Covering tests are runs of the testbench (tb/dbf_tb.sv, with cases in
tests/cases/ written by model/gen_cases.py) or runs of the flow. The seven
testbench runs (``workload``, ``frames``, ``errors``, ``reset``, ``gaps``,
``noconfig`` and ``classes``) all pass on the RTL at commit 8dc325b, in the
sign-off command's design and bench checks: 10 of 10 bench items, a latency
of 15 cycles, 384 line cycles and 2 luma lanes. The results of the flow runs
are recorded in runs/, the first routed layout in runs/first_route.rst. A
status of "not yet run" means that the covering run
has not been made on this design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The plan made the bottom edge by replicating lines, with 32 flush lines
       in vertical blanking. A configuration packet 100 cycles after the last
       line was dropped because the flush was still reading the dither macro.
       A start of frame 16 lines into the flush lost lines N-16 to N-1. A gap
       inside the last line let a flush beat and a real beat meet in one
       cycle, and no crossbar output fed the +32 row during the flush.
     - serious
     - Every stripe carries 32 apron lines above and below its output, as it
       carries apron columns. No edge is replicated and there is no flush.
       The last output line ends L cycles after the last input beat, and every
       output pixel has a real input pixel at (x+32, y+32).
     - testbench runs ``frames`` (packet in the first cycles of blanking,
       minimum blanking) and ``workload`` (latency on every beat, first and
       last lines included)
     - passed on the RTL
   * - R2
     - Clock gates closed in blanking hid the synchronous reset. After a reset
       in blanking the configuration registers kept the old tables and
       strength, and after a random start state they kept random values.
     - serious
     - The internal reset opens every clock gate, and the minimum reset length
       covers the reset pipeline and the gate latch.
     - testbench run ``reset`` (reset in blanking and mid-frame at the minimum
       length, then a frame checked with reset defaults), and gate-level
       simulation from random start states in sign-off
     - testbench passed on the RTL; gate-level simulation passed in sign-off
       on the synthesized and the first routed netlist (14 of 14 runs)
   * - R3
     - Reset tables with only entry 0 set were no pass-through. A centre of
       512 with one tap at 515 gave 513.
     - moderate
     - Every table entry resets to 0, so W = 0 and the centre passes through
       unchanged.
     - testbench run ``noconfig`` (a frame after reset with no configuration
       equals the input's output columns)
     - passed on the RTL
   * - R4
     - The stage budget assumed 70 ps for a flop. An LVT scan flop at SS takes
       100 to 120 ps for clock to output and setup, so lane stages filled to
       570 ps missed the period by 35 to 50 ps.
     - serious
     - About 520 ps of logic and wire per stage. The lane takes eight stages
       in this design.
     - first placed timing at SS with scan flops, clock gates, OCV and
       uncertainty (runs/)
     - met after placement on ideal clocks, WNS +7.5 ps and TNS 0 at SS
       (runs/first_placement.rst), and in sign-off on the first routed
       layout, setup +12.1 ps at SS (runs/first_route.rst)
   * - R5
     - Stage balance was measured over the lane only. The fixed-latency path
       also held unpacking, window and port stages of 120 to 245 ps against
       lane stages of 520 to 640 ps.
     - moderate
     - Balance is measured over every register stage from the input to the
       output registers. No register only carries a net, and the port stages
       carry work.
     - stage-balance report at SS on the routed layout
     - passed on the first routed layout, spread 81.7 ps against 106.3 ps
   * - R6
     - One read register per macro could not serve two streams. Chroma lines
       34 and 38, both tap rows of one output line, sit in macro 0, and the
       luma row y-32 shares its macro with the classifier's stream on seven
       lines in eight.
     - serious
     - The macro read data is registered at the macro and then loaded into a
       word register for each stream (17 streams, about 3,600 bits), counted
       in the cell budget.
     - testbench runs ``workload`` and ``frames`` at full rate over more than
       64 lines, so every macro-to-row rotation and chroma pairing occurs, with
       the RTL assertions on macro accesses
     - passed on the RTL
   * - R7
     - Macro clock pins 30 to 70 ps early broke the 60 ps skew target. At
       30 ps early (about 17 ps at FF) hold into the macros missed by about
       4 ps.
     - serious
     - The 60 ps skew counts every sink, macro clock pins included. The rest
       of the 50 ps SRAM input hold is met with delay cells, counted in the
       cell budget.
     - clock report over every sink at every corner (``make signoff``, after
       the clock tree is built), and hold at FF in sign-off
     - skew 34.9, 30.9 and 33.0 ps at SS, TT and FF over every sink, memory
       clock pins included, and sign-off hold +8.9 ps at FF on the first
       routed layout (runs/first_route.rst); insertion at SS is 397.0 ps
       against 380 ps and is listed in signoff/pending
   * - R8
     - One feed point per 50 um bump gave about 2.7% drop at the block's
       average 1.7 W/mm2 and about 4.8% over the lanes at 2.9 W/mm2, against
       the 3% limit.
     - serious
     - Each rail is fed at points on its M9 strap under each 16 um bump, and
       the grid is sized for the density of the lanes.
     - sign-off ``ir`` with the stated sources
     - passed on the first routed layout, VDD 1.38% and VSS 2.42%
   * - R9
     - The lane-count rule could choose 6 lanes, where two luma lanes and one
       chroma lane never get a sample. It could also choose 2 without a rule
       for the source rate, where a 192-beat line takes 384 cycles.
     - moderate
     - ``LUMA_LANES`` takes 2 or 4 only, and at 2 the source sends at most one
       beat in any two cycles. A video beat in the cycle after a taken one is
       dropped and flagged. By the rule the first synthesis chose 2 lanes,
       which are built.
     - first synthesis cell count and the lane choice (runs/)
     - done, two lanes, with the count recorded in runs/first_placement.rst
   * - R10
     - The cell estimate of 86,000 counted synthesized cells. With the clock
       tree, repair, scan-shift hold and SRAM input hold cells, the placed
       count came to 99,000 to 112,000.
     - moderate
     - Budgets are placed counts. The specification gives the synthesized
       count of each unit at 2 lanes and the placed estimate of about 103,500.
     - first synthesis cell count by unit, and the placed count in the first
       placed timing (runs/)
     - recorded in runs/first_placement.rst
   * - R11
     - The classifier read the line above line 0 from words that had not been
       written, giving X classes after reset and stale classes later.
     - moderate
     - Line 0 uses itself as the line above, with vertical steps of 0 and no
       read.
     - testbench run ``classes`` (first frame after reset against the model),
       and gate-level simulation from random start states in sign-off
     - testbench passed on the RTL; gate-level simulation passed in sign-off
       on the synthesized and the first routed netlist (14 of 14 runs)
   * - S1
     - New settings reach the last output pixels of the previous frame. With
       L = 15, a frame's last beat is on the pins in cycle 0, a one-beat
       packet that changes the dither strength in cycle 1 and the next start
       of frame in cycle 2. A single copy loaded at start of frame, in cycle
       4, would filter the frame's last beat with the new tables in cycles 5
       and 6 and dither the beats still in the pipeline with the new
       strength.
     - serious
     - The shadow copy loads the frame set at start of frame. The lane tables
       switch when the start-of-frame beat reaches the window in cycle 7,
       after both lane passes of the last beat, and the dither strength when
       it reaches stage 13 in cycle 15, after the last output beat was formed
       in cycles 13 and 14. The classifier settings and ``frame_lines`` take
       effect from line 0 of the new frame.
     - testbench run ``frames``, which contains exactly this case and a
       back-to-back frame with a packet between lines of the earlier frame
     - passed on the RTL
