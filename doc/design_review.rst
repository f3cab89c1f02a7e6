Lammergeier-DBF design review
=============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. The plan was then fixed for each finding, and the specification
describes the result. Findings R1 to R11 come from the review of the plan, and
S1 from the second review. Findings C1 to C10 come from the review of the
crossbar cut at commit c22d860, which splits the crossbar into two levels
around a register in each macro channel. Findings F1 to F3 come from reading
the landed design after the sign-off run of the fixed outline. Findings G1 to
G4 come from the review of the clock gates added for power after release 1.0
(advance, channel and memory gates, doc/specification.rst, Clocking and clock
gating), which worked concrete cases through the changed specification.
Findings P1 to P4 come from reading the release 1.0 layout and its records.
Findings E1 to E6 come from the review of the ``start_in_config`` change
(doc/interface.rst, Error cases) and its plan for a metal-only patch of
release 1.2, which worked the change cycle by cycle through the specification
and traced each net of the patch in the release netlist. E7 comes from the
patch's first routed run.
Findings D1 to D4 come from the review of the 8K120 part's plan, which
looked for faults where its two levels meet, and findings V1 onward from the
review of its specification (doc/specification_8k120.rst), which worked
concrete cases through it. Findings H1 to H4 come from reading the 8K120
part's scripts, records and power figures after its sign-off at the freeze.
Findings K1 to K9 come from the review of the 8K120 part's power change
(doc/specification_8k120.rst, Clock gates of the 8K120 part), which worked
idle cycles, back-to-back beats, reset, configuration switches, status
packets, short lines and scan shift cycle by cycle through the changed RTL,
and findings L1 to L4 from reading the records of release 2.0.
Their covering runs are those of the 8K120 part:
its testbench (tb/dbf8k_tb.sv, cases in tests/cases/8k120/) and the flows of
``dbf8k_top`` and ``dbf_lane_block``.

Covering tests are runs of the testbench (tb/dbf_tb.sv, with cases in
tests/cases/ written by model/gen_cases.py) or runs of the flow. The seven
testbench runs (``workload``, ``frames``, ``errors``, ``reset``, ``gaps``,
``noconfig`` and ``classes``) all pass on the RTL at commit c22d860, where
they were rerun in the sign-off command's design and bench checks with the RTL
assertions on and with the coverage and mutation checks passing. They give a
latency of 15 cycles on every beat, 384 line cycles and 2 luma lanes. The
results of the flow runs are recorded in runs/, the first routed layout in
runs/first_route.rst. A status of "not yet run" means that the covering run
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
   * - C1
     - A classifier read of an early word that still waits takes the waiting
       word, but the specification did not say where it enters. Fed into the
       first crossbar level while the macro's select is also high, it would be
       ORed with the macro's stale or unknown word.
     - minor
     - The macro is read and selected as for any classifier read, and the
       waiting word replaces the output of port 3 after the second level, at
       stage 5 (``above_forward_s5`` selects ``early_data``). The
       specification now says so.
     - testbench run ``errors``: in its short line pairs, the pair 2 cycles
       apart has line 1's row -32 read hold off the early write of word 0 of
       line 0, so line 1's classifier read takes the waiting word, and the
       status histogram, which a stale word changes, is checked
     - passed on the RTL at c22d860
   * - C2
     - The selects were said to turn every eighth line, luma and chroma alike.
       A chroma macro holds 8 chroma lines, so the chroma selects turn every
       16 luma lines, and a select check written from the text fails at
       line 8.
     - minor
     - Reworded: luma selects turn every 8 lines, chroma selects every 16
       luma lines.
     - testbench run ``workload``: 136 back-to-back full lines, so every turn
       of the luma and chroma selects occurs with the select assertion on
     - passed on the RTL at c22d860
   * - C3
     - The stream selects were said to be qualified by the valid bit of the
       beat at stage 3. Read as any valid beat, a configuration beat between
       lines would raise a select for a macro that was not read, and its X
       would reach a channel register.
     - moderate
     - The qualifier is ``stage_valid[3]``, which is ``beat_valid`` one cycle
       later. It also enables the stage-2 reads and is set only for a video
       beat taken into a line. The specification now says so.
     - testbench runs ``frames`` (packets between two lines of an open frame
       and inside line 0) and ``errors`` (too-soon beats dropped after a start
       of frame, inside a line and at a line start), with the select assertion
       on
     - passed on the RTL at c22d860
   * - C4
     - The stage budget had no line for stage 4, which starts with the macro's
       clock to output, about 240 ps with derate, instead of a flop's, and
       which now also holds the selects and the first crossbar level.
     - moderate
     - The specification splits the 661.4 ps that stage 4 needs on the placed
       layout at SS into about 240 ps of macro clock to output, 21 ps of
       uncertainty and about 400 ps for the first level, channel wire, setup
       and skew, with the selects decoded beside the clock to output.
     - stage-balance report at SS (runs/rtl_freeze.rst)
     - placed layout at c22d860: stage 4 at 661.4 ps, spread 58.9 ps against
       106.3 ps; routed release candidate: stage 4 at 627.8 ps, spread
       70.0 ps (runs/release.rst)
   * - C5
     - Stage 3 was said to have no registers, while the selects were formed
       from the beat at stage 3 and the classifier's read was issued from it.
       ``scripts/pipeline_stages.tcl`` maps the line buffer's copy of the beat,
       the classifier's read flag and address, the stream positions and the
       configuration shadow and frame copies to stage 3.
     - minor
     - The pipeline text and table list the stage-3 registers.
     - stage-balance report, which fails on a register that maps to no stage
     - ran on the placed layout at c22d860 (runs/rtl_freeze.rst)
   * - C6
     - The floorplan named the read registers as critical nets. The cut
       removed them, and the wide nets are now those of the second crossbar
       level, from the channel registers to the word registers of every
       stream.
     - minor
     - The floorplan text names the second-level nets.
     - timing and congestion of the routed layout at c22d860
     - placed layout at c22d860 with setup +4.2 ps at SS; routed layout not
       yet run
   * - C7
     - The macro pins were said to be on a short edge. The LEF of
       ``fakeram7_256x256`` puts every signal pin on the 84 um west edge, so a
       pair laid out for short-edge pins would not face its pins into the
       channel.
     - minor
     - The text now gives the long edge and the pin groups on it. The
       floorplan script already places the line-buffer macros in R0 and MY
       with that edge on the channel.
     - floorplan check (line-buffer macros in R0 or MY, each MY facing an R0
       across its channel)
     - passed on the fixed-outline layout (runs/fixed_outline.rst)
   * - C8
     - The specification did not say which clock runs the select sources. A
       select left high on a gated clock while the free-running channel
       registers go on sampling would pass X in every cycle of blanking.
     - minor
     - The stage-3 copy of the beat, the classifier's read flag and its held
       select run on the buffer clock, and the macros and channel registers
       on the free-running clock. The buffer gate closes only after the last
       beat has left the line buffer, with every select at 0. The
       specification now says so.
     - testbench runs ``frames`` and ``reset`` (blanking between frames,
       where the buffer gate closes and opens again, and resets in blanking
       and mid-frame), with the select assertion on
     - passed on the RTL at c22d860
   * - C9
     - The classifier's word register was counted with the stage-5 word
       registers. It takes port 3 one cycle after the stream words, so it is
       a stage-6 register.
     - minor
     - The specification places ``above_s6`` and ``above_rest`` of
       ``dbf_classify`` at stage 6. ``scripts/pipeline_stages.tcl`` already
       maps them there, so it needs no change.
     - stage-balance report, by the register names
     - mapping checked against the RTL
   * - C10
     - Four lanes only. A line cut short after 6k+1 beats ends on a phase-0
       beat. If the next line follows at once, the classifier's read for that
       beat and the new line's row -32 read address one macro in one cycle
       when the new line's index mod 8 is 2 or more (within a frame). The
       stream's address
       wins, and port 3 gives the classifier row +8's word.
     - minor (risk)
     - None in the RTL. The wrong word reaches only a beat whose segment is
       never completed, so no class or count changes, and the line buffer's
       read assertion leaves out beat 0 for this case. The 8K120
       specification states the conflict and that its run found it harmless.
     - 8K120 testbench run ``short_line_c10`` (30 pairs of a 6k+1-beat line
       and a next line whose index mod 8 is 2 to 7, k from 0 to 31, every
       output beat against the model); a copy of the line buffer that gives
       the classifier's read priority fails it
     - passed on the 8K120 RTL: harmless
   * - F1
     - runs/mutants.rst argued that two surviving mutants change no output,
       but the proofs behind it were run outside the project and could not
       be rerun from the checkout.
     - minor
     - ``make mutant-proofs`` applies each mutation to a copy of its module
       and proves, unbounded, that every output stays equal.
       ``make test-mutant-proofs`` shows that mutants of the same lines that
       do change the outputs fail.
     - ``make mutant-proofs`` and ``make test-mutant-proofs``
     - both proved in about 3 minutes, both bad mutants failed
   * - F2
     - The sign-off power on the workload, 163.9 mW at TT against the plan's
       131 mW, had no breakdown, which chip integration needs.
     - minor
     - The run record gives power by group from the sign-off. On the release
       candidate: memories 83.6 mW (30.8 mW of it the specification's
       estimates), registers 44.5 mW, logic 19.9 mW, clock network 14.3 mW,
       162.4 mW in all.
     - sign-off ``power`` (runs/release.rst), doc/integration.rst
     - recorded
   * - F3
     - About 11,500 inverters sat right behind the scan flops, which have
       only an inverted output, about 12% of the cells.
     - minor
     - The fanout report counts them. No stage needs the time, so they are
       left for area and power recovery after the release.
     - ``make fanout-report``: 9,609 inverters, 9.6% of the logic cells, on
       the release candidate (runs/release.rst)
     - recorded, not removed
   * - G1
     - A memory gate placed at its macro and hung on the register tree would
       clock the macro one gate delay (40.2 ps on the placed tree) after the
       channel registers that capture its read data. Stage 4 would then need
       about 701.6 ps of the 709 ps period, the latest macro clock pin would
       reach about 390 ps against the 380 ps insertion limit, and the skew
       would take 60 ps on the gate alone.
     - major
     - The tree builder counts each memory gate's delay into the balance, so
       the macro clock pin lands within the registers' spread. The
       specification says so and no longer calls the macro pins early.
     - clock report at SS, TT and FF and the sign-off ``slack`` and
       ``clocks`` checks on the gated layouts (runs/power_recovery.rst)
     - measured: insertion and skew within the limits, the latest sink a
       macro clock pin
   * - G2
     - The specification said the new gates stay closed in reset, while the
       interface said every gate is open in reset. A pattern write issued
       in the first reset cycle would be lost if a gate stayed shut.
     - minor
     - The memory gate's enable is the wrapper's chip enable, the same
       signal that issues the write, so a write or load under way when the
       reset starts still gets its edge. The specification and interface now
       say that the internal reset opens the gates in front of registers
       that have a reset, and that the advance, channel and memory gates
       clock only registers and macros without one.
     - ``make gate-check``: every gate's edges equal its enable's cycles on
       the workload; ``make reset-write``: at the minimum reset length, a
       pattern write with its high half in the cycle before ``core_rst_n``
       falls and one with its high half in the first cycle with
       ``core_rst_n`` low, with every word of the pattern memory checked
     - text fixed; ``make reset-write`` passes on the RTL of 9bcd08c: the
       first write lands and the second leaves the old word, as the
       interface specification states (Reset), and ``make test-reset-write``
       fails on a write dropped by the reset and on one let through
       (runs/test_gaps.rst)
   * - G3
     - The memory gate's enable was called a stage-2 decode. The classifier
       read (stage 3), the full and early writes and the pattern writes come
       in other cycles, and a stage-2 enable would lose them.
     - minor
     - The enable is the chip enable of every access, and the text says so.
     - the seven testbench runs (classes and writes reach the macros), and
       ``make gate-check``
     - pass
   * - G4
     - The specification said every gate enable is a register that rises a
       cycle ahead. The new enables are formed in the cycle of the load, so
       their gates see same-cycle clock-gating checks.
     - minor
     - The sentence is limited to the four older gates. The new enables are
       timed as clock-gating checks at SS.
     - sign-off ``slack`` at SS in both modes
     - pass on the gated layouts (runs/power_recovery.rst)
   * - P1
     - On release 1.0, twelve of the twenty worst setup paths at SS ran from
       ``u_frame_ctrl.lane_half`` through two to five hold buffers near the
       launching flop (about 120 ps for three). The hold repair had buffered
       the shared select net for short paths from the same select into the
       lanes' ``pixel_6`` registers and scan links one gate away.
     - minor
     - Hold repair keeps off the lane select nets, after splitting their
       scan links off behind a buffer of their own, so the hold buffers go on
       the short branches (flow/dbf_top/setup.tcl).
     - the flow's setup and hold reports, before and after, in
       runs/power_recovery.rst
     - no select net carries a hold buffer on the gated layout
   * - P2
     - The release 1.0 record gave no lines of the sign-off's worst setup
       and hold paths.
     - minor
     - The release 1.1 records show the worst setup path at SS and the worst
       hold path at FF, with launch and capture latency.
     - runs/power_recovery.rst, runs/release_1_1.rst
     - recorded
   * - P3
     - ``scan_en`` is a constant in both modes, so no timing run gave its
       arrival at the scan flops, which the chip's tester needs.
     - minor
     - ``make scan-enable-arrival`` times ``scan_en`` from the clock edge at
       SS with no input delay and lists every scan enable pin. The
       integration notes give the latest arrival.
     - ``make scan-enable-arrival`` and ``make test-scan-enable-arrival``
     - in the project reports
   * - P4
     - The README called the equivalence of the final netlist with the RTL
       proved, but the sign-off's ``rtl`` check rests 232 of 73,183 compare
       points (``u_chroma_lane[0].u_lane.partial_10[*]`` and others) on
       20,000 random cycles.
     - minor
     - The README and the release record say so. The project's own
       ``make equivalence`` proves the layout netlist equal to the RTL at
       every output and macro pin from reset, with registers free, which
       covers those points.
     - ``make equivalence``: both steps proved equivalent, exit code 0
     - recorded
   * - E1
     - The plan put the change into rtl/, tb/, model/ and tests/cases/ in
       place. A clean build then synthesized the base from the changed RTL,
       so its final DEF no longer equalled release 1.2's and the patch stage
       stopped at its base check.
     - serious
     - The frozen design keeps its RTL, testbench and cases. The change is
       eco/start_in_config/rtl.diff and tests.diff, which the build applies
       to a copy in build/dbf_top/eco_src/, with its own design description
       and sign-off configuration (signoff/dbf_top_start_in_config.toml).
       The patch stage stops unless the base DEF has release 1.2's sha256.
     - ``make test-eco-base`` (a base with one cell moved stops the stage);
       the base DEF of the release run
     - fixed
   * - E2
     - Both new registers on the chain that passes nearest (chain 13, 1399
       flops) made it 1401 long against a shortest chain of 1398. The
       floorplan check's chain balance failed, and the chain checks failed
       every spare flop found on a chain.
     - serious
     - ``flags[8]`` joins chain 12 and ``status_flags[8]`` chain 11, both of
       1398 flops, each at the nearest link of its chain whose two flops are
       on the ungated tree. The chain checks take a spare flop that has left
       its tie net as a design flop.
     - ``make check-final`` and ``make scan-shift`` on the patched layout
     - fixed
   * - E3
     - The spare report failed on the nine used spares (inputs off the tie
       net, outputs connected), and the stage map put the two new registers
       outside the pipeline as tied-off spares.
     - minor
     - The reports tell used spares from unused ones by their connections.
       The spare report checks the unused ones as before and lists each used
       one with its nets, and the stage map places the new registers with
       frame control's registers.
     - ``make spare-report``, ``make stage-balance`` and their ``test-``
       targets on the patched layout
     - fixed
   * - E4
     - The plan named the patch's base nets by role. Next to several of them
       lies a net of the other polarity: ``u_frame_ctrl._1418_`` is NOT
       launch beside ``_1419_``, and a QN of a ``rst[1]`` copy is NOT rst
       beside ``net294``. The plan also had no equivalence run of the patched
       netlist against the changed RTL.
     - minor
     - The patch script names every base net by its driver pin, with the RTL
       signal it carries, and checks the buffer it splits. ``make
       equivalence`` proves the patched, routed netlist against the changed
       RTL, with the two spare flops paired with ``flags[8]`` and
       ``status_flags[8]``.
     - ``make equivalence`` (both steps proved equivalent) and ``make
       test-equivalence`` (release 1.2's RTL differs at
       ``m_axis_tdata[24]``); sign-off ``equiv`` and ``rtl``
     - fixed
   * - E5
     - The Packets section still said that a packet dropped for
       ``config_in_line`` sets that flag only, while Error cases says that
       each of its beats with TUSER[0] = 1 raises ``start_in_config``.
     - minor
     - The Packets section names both flags.
     - testbench run ``start_config`` (a dropped packet with TUSER[0] = 1)
     - fixed
   * - E6
     - The change asked for the flag raised in cycle E of a frame end. Cycle
       E holds the video beat that ends the frame, so no configuration beat
       can be on the pins in that cycle.
     - none
     - The directed run covers E-1 (the flag belongs to the ending frame's
       packet) and E+1 (it belongs to the next), at both kinds of frame end.
     - testbench run ``start_config``
     - passed on the changed RTL
   * - E7
     - The first patch stitched both registers between two window flops of
       a gated branch. The gated branch clocks 37 ps earlier than the spare
       flops' leaf at FF, and the scan link into the first spare missed hold
       by 2.0 ps.
     - minor
     - Each register takes a chain link whose flops are on the ungated tree,
       as E2 says. The links then hold with 18.8 ps or more at FF.
     - ``make patch-timing`` (both modes, setup at SS and hold at FF);
       sign-off ``slack``
     - fixed
   * - D1
     - At one lane pass the window register of the centre sample drives the
       lane's centre port straight. Inside the lane each bit reaches 32 ring
       subtractors and ``pixel_6``, so the register drives at least 34 sinks
       counted through the boundary, and a copy at the top cannot help while
       every copy drives the same port net.
     - serious
     - The centre sample enters the block on four ports (``taps[4]`` and
       ``centre_copies[2:0]``), each feeding at most nine loads, and each
       port has its own copy of the window register, in the RTL since commit
       57ac481 (runs/dbf8k_rtl_freeze.rst) and placed beside its pin. The
       class select moved to the top, so no class port exists.
     - fanout report over both levels on the placed and routed part, with
       the clone list
     - passed on the routed part of release 2.0: 0 of 26,060 pipeline
       registers over 32, 2,127 copies listed (runs/release_2_0.rst)
   * - D2
     - Both levels held to 3% IR drop. The top measures to the lane pins and
       the lane from its pins to its cells, so a lane cell could see 21 + 21
       mV at TT, 6%.
     - serious
     - The 3% is split as 2.0% for the top and 1.0% for the lane. The
       locked limits files hold each share as the level's ``ir_drop_pct``
       limit, and a project script adds the top's drop at each copy's supply
       pins to the lane's own.
     - sign-off ``ir`` at both levels and the summing script
     - passed at release 2.0: top 1.25% against 2.0%, lane 0.21% against
       1.0%, sum 0.70% at the worst lane copy (runs/release_2_0.rst)
   * - D3
     - The plan put the class-selected tables by the lanes, but each lane
       selected its table itself from all four: 256 table pins a block beside
       330 tap pins, and 1,536 table nets over six blocks.
     - minor
     - The class select stands at the top, one for the four luma lanes and
       one for the two chroma lanes, since a beat's four pixels share one
       segment class. A block takes 64 table pins, 384 table nets in all.
     - global route congestion of the top with the six blocks
     - passed: no overflow at global route of the top with the six blocks
       (runs/dbf8k_top_first_route.rst)
   * - D4
     - A lane view written from an SDC with a driving cell on the clock port
       counts that cell (about 25 ps) into every arc, so the top would clock
       the lanes 25 ps early, using skew budget and setup slack on the
       stage-6 paths.
     - minor
     - The lane views are written one corner a session from an SDC without
       a driving cell on the clock port.
     - flat clock report over every sink of both levels, and the view check
     - passed: each lane pin within 0.6 ps of its view's insertion at SS
   * - V1
     - The lane's constraints split each crossing by plain input and output
       delays. With the lane's flops about 100 ps behind its clock pin, a
       600 ps stage-6 path would pass the lane's own run by 53 ps and fail
       flat by 52 ps, and the result path would read 37 ps short alone while
       it has slack flat.
     - serious
     - The lane's budgets count from the mean clock arrival at its own
       registers (the sign-off helper ``at_mean_arrival``), so neither share
       holds the block's insertion. The specification says so.
     - flat timing report of both levels, with the lane-level slack beside
       the flat slack at each crossing
     - passed: taps +32.8 ps flat against +5.0 ps in the lane's own run,
       table +74.6 against +48.1, result +65.7 against +18.3
   * - V2
     - The specification's 62.9% counted the lanes by their cells, while a
       tool counts each block by its outline and reads 68.1%, so a floorplan
       check written the usual way fails.
     - serious
     - Utilization is defined as the standard cells of every level, each
       lane copy by its own cells, plus the memories, over the die. The
       floorplan check computes that figure and prints the outline-based one
       beside it.
     - ``make dbf8k-top-check-floorplan`` and the utilization report
     - fixed
   * - V3
     - Lane blocks 45.90 um tall stacked at y = 45.90 um, or flush with the
       north edge, put their M4 pins 12 nm off the top's M4 tracks and off
       the row grid.
     - minor
     - Every block origin is snapped to a 2.16 um grid (the least common
       multiple of the 0.27 um rows and the 0.048 um M4 pitch) and to the
       site grid in x, and the floorplan check holds it.
     - floorplan check with a bad input; detailed routing of the top at the
       lane pins
     - passed: floorplan check and its bad input, 0 router violations at the
       top
   * - V4
     - In ``short_line_c10`` a 1-beat line followed by a 192-beat line leaves
       the classifier reading words that were never stored, so the frame's
       class counts are undefined and cannot be checked against the model.
     - minor
     - The class-count frames use short lines whose next line is shorter
       still, so that every count is defined. For k = 0 the run checks only
       the outputs, the flags and the frame count.
     - testbench run ``short_line_c10``
     - passed on the 8K120 RTL
   * - V5
     - The same read conflict happens when a short line is followed at once
       by the next frame's start, and port 3 takes selects of two channels
       in one cycle when (n+1) mod 8 is 0 or 1, cases that the stated
       exception left out.
     - minor
     - The specification states both cases and the run covers them.
     - testbench run ``short_line_c10``
     - passed on the 8K120 RTL, every added case equal to the model
   * - V6
     - A workload with 54 idle cycles between lines reads 246 cycles from one
       line start to the next, and a figure taken from a line's first to last
       beat only shows the bench's own pacing.
     - minor
     - ``line_cycles`` is the interval between consecutive output line
       starts of a frame, measured in ``workload`` (lines back to back) and
       in ``workload_8k120``, whose lines also run back to back with the idle
       cycles in the vertical blanking.
     - testbench runs ``workload`` and ``workload_8k120``
     - passed: 192 cycles between output lines in both runs
   * - V7
     - The result budget took about 200 um of wire from the luma blocks to the
       output registers, counting x only. With the output registers in the
       band the farthest block is about 283 um away, about 170 ps.
     - minor
     - The figure is taken from the placed top, where the result crossing
       has +60.9 ps at SS.
     - top's placed timing of the result crossing; flat timing report
     - passed at placement
   * - V8
     - The lane view is written with an ideal transition at its clock pin,
       while an ICGx1 gate drives it, so the lane's real insertion is about
       5 to 10 ps above the view's and the clock budgets have no margin for
       it.
     - minor
     - The views are written with the input transition of the lane gate's
       output on the clock pin, still with no driving cell.
     - flat clock report, with each lane's view insertion beside its flat
       insertion
     - passed: views written with 28.9 ps at SS, flat insertion within 0.6 ps
       of the views'
   * - V9
     - Arithmetic: the die's area and the area left outside the memories and
       blocks were each 2 um2 high, and the lanes' trees were left out of the
       utilization sum.
     - none
     - Corrected in the specification, whose figures now come from the
       first synthesis and placement.
     - none needed
     - fixed
   * - H1
     - The layout scripts of both parts called three commands that only the
       layout tool has (``set_net_routing`` in the clock tree and repair
       stages, ``repair_routed_timing`` in the route ECO stages, and
       ``read_vcd -nets`` in the power scripts), so they were not portable to
       OpenROAD as the scripts claim.
     - minor
     - The scripts call ``route_nets_on_layers`` and ``repair_routed_layout``
       of tools/layout_hooks.tcl, and ``read_net_activity`` of
       tools/net_activity.tcl, each of which names what stands for it under
       OpenROAD; the stages that source the hooks take them as inputs.
     - the 8K60 part rebuilt from its repair stage, against release 1.3's
       hashes; the 8K120 rebuild of release 2.0
     - passed: final DEF 2166dcc3... and patched DEF fb612d09..., as release
       1.3
   * - H2
     - Files outside tools/ named the equivalence checker and quoted its
       message.
     - minor
     - The README and records speak of the equivalence checker; its lines
       stand in tools/README.rst under log excerpts.
     - none needed
     - fixed
   * - H3
     - ``make -n signoff`` ran the 8K120 sign-off, because make runs a recipe
       line that calls make even in a dry run, and that line also held the
       sign-off runs; a dry run emptied the top's sign-off folder.
     - serious
     - Lines that call make now call it alone. The sign-off runs and every
       removal stand on lines of their own, and a step log collects the
       steps that passed.
     - ``make -n signoff`` on a clean checkout and on the working build
     - passed: no build folder made on the clean checkout, build/ unchanged
       on the working build (runs/release_2_0.rst)
   * - H4
     - Each lane copy counted 1.52 mW, about 0.12 uW a cell, against about
       0.8 uW a cell for the top's own logic, and the top's power rests on
       it.
     - minor
     - The lane's power report shows every pin annotated and the lane clocked
       in 14.9% of the workload's cycles, because the workload frame gives
       output on 16 of its 80 lines; per clock edge the lane spends what an
       8K60 lane spends. A continuous stream would clock it in about 73% of
       cycles, about 5.75 mW a copy by scaling, which is listed as an
       estimate and not measured.
     - ``make dbf8k-lane-power`` and its bad input
       (runs/dbf8k_lane_power.rst)
     - explained; the continuous-stream power is not measured
   * - K1
     - Several ``always_ff`` blocks wrote slices of one packed array (the
       stream words per row and the ring slots per slot), which the language
       does not allow and which the simulators report as multiple drivers.
     - risk
     - Each row's word and each slot's value is a register of its own
       generate block, and the selections reach the shared arrays by
       continuous assignment, as the window's taps do.
     - sign-off bench on the changed RTL; ``tests/dbf8k/review_clock_gates.sh``
     - fixed
   * - K2
     - Each ring pointer bit drives 120 selection terms and each luma
       position bit 41, over the 32 sinks that a register may drive.
     - risk
     - The flow's fanout step copies them like any register, and the copies
       are listed in the clone list.
     - the rebuilt top's fanout report and clone list
       (runs/dbf8k_power_recovery.rst)
     - passed: no register over 32 sinks
   * - K3
     - Fifty more gated branches join the tree (16 word gates, 30 slot gates,
       4 write-path gates), against the insertion and skew limits, and taps
       and slots on different branches exchange data directly, which hold at
       FF must cover.
     - risk
     - The gates stand in the root's grid with the others, and the tree
       builder balances them; hold repair covers the new paths.
     - the rebuilt top's sign-off (clocks, slack) and the project's clock
       report (runs/dbf8k_power_recovery.rst)
     - passed
   * - K4
     - ``config_load_enable`` and the stream positions had no reset, though
       the reset section says every control register has one.
     - comment
     - ``config_load_enable`` is now cleared by reset. The positions have no
       reset, like the words that they select, and the specification says
       so and why an arbitrary position is harmless.
     - four-state runs of ``review_clock_gates.sh`` and of the sign-off
     - fixed
   * - K5
     - Comments in the window and the line buffer still said that every
       register steps on each edge and that the advance clock drives the
       stream words.
     - comment
     - The comments now name the registers of the advance clock and the gates
       of their own.
     - none needed
     - fixed
   * - K6
     - The specification's clocking section still referred only to the 8K60
       part's gates, and the new section did not say what reset does to the
       new gates.
     - comment
     - The clocking section points to the new section, which says that reset
       opens the configuration gate and leaves the others shut.
     - none needed
     - fixed
   * - K7
     - The change removes about 3,360 load multiplexers and adds selection
       terms, registers and gates, against the fixed outline.
     - comment
     - Synthesis of the changed RTL gives fewer cells than release 2.0
       (40,925 against 42,242 in the sign-off's count), and placement fills
       67.8% of the core against 67.7%.
     - the rebuilt top's synthesis and placement
       (runs/dbf8k_power_recovery.rst)
     - passed
   * - K8
     - The configuration registers now reset one cycle earlier when the old
       gate was shut in the reset's first cycle.
     - comment
     - Within the interface's reset rules; nothing changes at the ports.
     - ``tests/dbf8k/review_clock_gates.sh`` (one differing cycle inside
       reset, none outside)
     - accepted
   * - K9
     - From an unknown start every output data beat is unknown in both
       designs, so the comparison of data means something only from a zero
       start; ``luma_store`` of the ring rows and the frame controller's
       ``config_enable`` are left unused.
     - comment
     - Listed; the zero-start run compares the data, and synthesis drops the
       unused signals.
     - ``tests/dbf8k/review_clock_gates.sh``, zero and unknown starts
     - accepted
   * - L1
     - Every GDS stream wrote new dates, so a GDS could not be tracked by its
       checksum and release identity rested on the DEF alone.
     - minor
     - Every GDS is written without dates; ``make gds-compare`` compares two
       GDS files record by record with the dates zeroed and as layouts.
     - two streams of each DEF, the compare of the 8K60 GDS with release
       1.3's, and ``make test-gds-compare``
     - passed: equal hashes, the 8K60 GDS differs from release 1.3's only
       in its dates
   * - L2
     - Release 2.0 did not run ``make report-tests`` and ``make
       dbf8k-report-tests``.
     - minor
     - ``make signoff`` runs both, and the step log lists them.
     - the release run of 2.1 (runs/release_2_1.rst)
     - passed
   * - L3
     - The release records gave no worst path.
     - minor
     - ``make worst-paths`` writes each level's worst setup path at SS and
       worst hold path at FF from its sign-off run and checks the slack
       against the run's; the release record quotes them.
     - ``make worst-paths`` and ``make test-worst-paths``
     - passed
   * - L4
     - The README and doc/integration.rst gave the 8K120 power as the
       workload's mean, in which the lanes run in 14.9% of the cycles.
     - serious
     - Both give the sustained figure and its IR drops with the mean beside
       them, for both parts.
     - runs/dbf8k_sustained_power.rst
     - fixed
