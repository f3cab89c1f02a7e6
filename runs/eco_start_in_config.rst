start_in_config in metal on release 1.2
=======================================

The error flag ``start_in_config`` (interface specification, Error cases)
reports a configuration beat that arrives with TUSER[0] = 1. It is raised at
stage 1 like the other flags and sent in TDATA[24] of status beat 0. The
chip's base layers are fixed at release 1.2, so the flag was added in metal
alone: nine spare cells of two clusters were wired into the release 1.2
layout, and only the 25 nets whose pins changed were routed again. The figures
below come from the recorded sign-off run of the patched layout, made on the
build of commit a5b9306 (``signoff run signoff/dbf_top_start_in_config.toml
--record``), and from the project reports on it.

Base
----

The base is the final layout of the frozen design, rebuilt from this
checkout: rtl/, tb/, tests/cases/ and the flow stay as release 1.2 has them,
and the change lives in eco/start_in_config/. The patch stage
(flow/dbf_top/eco_start_in_config.tcl) stops unless the base DEF has release
1.2's sha256, ``2166dcc3...``. ``make test-eco-base`` moves one cell in a copy
of the base DEF, and the stage stops with::

    eco: FAIL  base build/dbf_top/bad/base_changed.def has sha256 de6419b9..., release 1.2 has 2166dcc3...

Patch
-----

eco/start_in_config/patch.tcl holds the change. It reads release 1.2's
signals at driver pins that carry the same names in its synthesis netlist and
in its layout, and names every new net after the RTL signal it carries.

=================  =========  =====================================================
Spare              Cell       New function (RTL signal on its output)
=================  =========  =====================================================
spare_89_or2_0     OR2x2      ``u_frame_ctrl.new_flags_8_n``, NOT new_flags[8]
spare_89_ao21_0    AO21x1     ``u_frame_ctrl.all_flags_8_n_or_rst``,
                              NOT (flags[8] OR new_flags[8]) OR rst
spare_89_nor2_0    NOR2x1     ``u_frame_ctrl.flags_8_next``, next value of flags[8]
spare_89_flop_0    SDFHx1     register ``u_frame_ctrl.flags[8]`` (QN
                              ``u_frame_ctrl.flags_8_n``)
spare_89_oai22_0   OAI22x1    ``u_frame_ctrl.status_flags_8_next``, next value of
                              status_flags[8]
spare_89_flop_1    SDFHx1     register ``u_frame_ctrl.status_flags[8]`` (QN
                              ``u_frame_ctrl.status_flags_8_n``)
spare_94_and2_0    AND2x2     ``u_output.status_beat_1_n_and_rst_n``
spare_94_nor2_0    NOR2x1     ``u_output.status_beat_0_and_flags_8``
spare_94_ao21_0    AO21x1     ``u_output.m_axis_tdata_24_next``, the release 1.2
                              term OR the flag on status beat 0
=================  =========  =====================================================

The stage checks that each cluster is the one nearest the cells its spares
join::

    eco: spare_89 is the cluster nearest the cells it joins, 6.7 um from their centre (260.1, 127.7) um
    eco: spare_94 is the cluster nearest the cells it joins, 6.5 um from their centre (286.8, 126.9) um

spare_89 is measured against the 16 flag registers, spare_94 against the
status beat registers, the output unit's reset register, the AO32 that
computed bit 24 and its buffer. The new output term is gated by status
beat 1, which carries ``status_segments[1][4]`` on bit 24, and by the
output unit's reset, so it matches the RTL in every state, overlapping beats
included.

Scan
~~~~

``flags[8]`` joins chain 12 between ``u_reset.pin_sample`` and
``status_flags[6]``, and ``status_flags[8]`` joins chain 11 between
``phase_pipe[3]`` and ``phase_pipe[8]``. Both chains had 1,398 flops, so all
16 stay at 1,398 or 1,399. Both take their ``SE`` from the scan enable leaf of
the flop they precede.

The first patch put both registers on chain 13, between two window flops,
which made it 1,401 flops long, and the link from the window's gated branch
clocked 37 ps ahead of the spares' leaf at FF: its hold slack was -2.0 ps.
Each register now takes the nearest link of a 1,398-flop chain whose flops
are on the ungated tree. The scan shift test on the patched netlist shifted
all 16 chains with no wrong bit, and ``make check-final`` finds 22,382 of
22,382 scan flops on the chains, two of them used spares, and the 250 unused
spare flops off them.

Routing
~~~~~~~

The nets whose pins changed lost their wires, and only they were routed
again, on M2 to M7, with 0 violations and 0 antenna violations in the
router's check::

    eco: 25 nets wired again: _0008_, _0135_, _0136_, _3106_, _3664_, scan_enable_leaf_737,
    scan_enable_leaf_743, spare_89_tie_low, spare_94_tie_low, u_frame_ctrl._0026_, u_frame_ctrl._0430_,
    u_frame_ctrl._1419_, u_frame_ctrl._1428_, u_frame_ctrl._1429_, u_frame_ctrl.all_flags_8_n_or_rst,
    u_frame_ctrl.flags_8_n, u_frame_ctrl.flags_8_next, u_frame_ctrl.new_flags_8_n,
    u_frame_ctrl.status_flags_8_n, u_frame_ctrl.status_flags_8_next, u_output._0615_,
    u_output.m_axis_tdata_24_next, u_output.status_beat_0_and_flags_8, u_output.status_beat_1_n_and_rst_n,
    u_reset._001_

Frozen check
------------

The sign-off's ``frozen`` check compares the patched layout with the base,
keeping the base layers, pins and outline and the grid layers V7, M8, V8 and
M9. No ``except`` entry is needed::

    base_layers pass 0 changes
    pins pass 0 changes
    outline pass 0 changes
    layer/V7 pass 0 changes
    layer/M8 pass 0 changes
    layer/V8 pass 0 changes
    layer/M9 pass 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

Masks
-----

``make changed-layers`` compares the signal wiring of every net of the base
and the patched DEF, layer by layer, a via counting on its cut layer and on
both metal layers it lands on. These are the masks that the chip team orders
again:

=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Layer    M1    V1    M2    V2    M3    V3    M4    V4    M5    V5    M6
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
nets     23    23    25    25    25    15    15    9     9     3     3
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

V6, M7 and everything above them, every base layer and the supply wiring
are unchanged. M1 changes only by the landing pads of V1 vias on the cells'
pins. A trial that limited the global routes of the changed nets to M2 to
M4 changed the same masks, because five of the rerouted base nets lose their
old M5 wiring and two new nets still reached M6 through the detailed router,
so it was not kept.

Equivalence
-----------

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make equivalence``               patched, routed netlist against a fresh synthesis of the changed
                                   RTL, and that against the changed RTL: both proved equivalent
                                   (exit code 0), with the two spare flops paired with
                                   ``flags[8]`` and ``status_flags[8]``
``make test-equivalence``          the same netlist against release 1.2's RTL: not equivalent
                                   (exit code 1), with the first difference at the output
                                   ``m_axis_tdata[24]``
sign-off ``equiv``                 patched layout against the patched synthesis netlist: pass
sign-off ``rtl``                   patched layout against the changed RTL: pass, 226 of 70,652
                                   compare points resting on 20,000 random cycles
=================================  ==============================================================

The first sign-off run took a fresh synthesis of the changed RTL as
files.synth and failed ``equiv``: 3,221 of 22,807 registers and 80 memory
inputs differed, because that synthesis builds 1,219 register copies where
release 1.2 has 1,290, and equiv pairs registers by name. files.synth is now
release 1.2's synthesis netlist with the same patch applied by
flow/dbf_top/eco_netlist.tcl (new cells under the spares' names), and the
fresh synthesis serves ``make equivalence``.

Timing
------

``make patch-timing`` times every register pin that the patch drives, with
the sign-off parasitics, one corner a session, in both modes, with the
release's uncertainty and derate:

==========================================  =========  =========  ==========  ==========
Pin                                         func, SS   func, FF   shift, SS   shift, FF
==========================================  =========  =========  ==========  ==========
spare_89_flop_0/D (flags[8])                +153.9     +53.6      +9444.9     +53.6
spare_89_flop_0/SI                          +545.6     +19.4      +9836.6     +19.4
spare_89_flop_1/D (status_flags[8])         +121.1     +48.2      +9412.1     +48.2
spare_89_flop_1/SI                          +523.2     +18.8      +9814.2     +18.8
status_flags[6]/SI, behind flags[8]         +556.5     +26.0      +9847.5     +26.0
phase_pipe[8]/SI, behind status_flags[8]    +485.9     +33.6      +9776.9     +33.6
m_axis_tdata[24]/D                          +58.5      +79.2      +9349.5     +79.2
==========================================  =========  =========  ==========  ==========

Slacks are in ps, setup at SS and hold at FF. The worst setup path through
the patch ends at ``m_axis_tdata[24]``: it starts at
``u_dither.luma_dither[8]`` with a launch clock latency of 349.4 ps, is
captured with 310.5 ps, and the added AO21 with its wire costs 56.6 ps, so
the slack falls from +117.8 ps on the base to +58.5 ps. The worst hold path
runs from ``phase_pipe[3]`` (launch latency 210.9 ps) into the scan input of
``status_flags[8]`` (capture latency 246.3 ps), at +18.8 ps. The sign-off's
worst slacks stay those of release 1.2, +33.6 ps setup at SS and +6.4 ps
hold at FF, on paths that the patch does not touch.

Function
--------

The change's testbench (eco/start_in_config/tests.diff) passed all eight runs
in the sign-off's ``bench`` and ``gatesim`` checks, on the RTL, on the
patched synthesis netlist and on the patched layout netlist. Coverage read
98.7% of lines and 97.9% of branches, and the mutation check passed with the
survivors of release 1.2 (13, 22, 28 and 106). No mutant of that draw lies in
the new lines. Two mutants of the new raise term made by hand (the flag taken
without the input valid, and the flag dropped while a line is open) both fail
``start_config`` (runs/case_changes.rst). The expected streams of the seven
older runs differ from release 1.2's only in TDATA[24] of 28 status beats
(``make case-changes``).

Not run
-------

* The new registers' scan paths were timed and shifted, but no test pattern
  set was written for the changed chains.
* The memory views are typical only, as for release 1.2.
* The hand-made mutants of the new logic are not part of CI.
