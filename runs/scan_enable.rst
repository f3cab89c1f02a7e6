Scan enable tree
================

``scan_en`` is held by case analysis in both modes, at 0 in ``func`` and at
1 in ``shift``, so no timing repair sees its slew. On the fixed outline the
placer's own buffering of the net was left in place, and the sign-off read
28 scan enable pins over the 320 ps limit at SS in both modes, worst 384.5 ps
at ``u_gate_classify.u_cell/SE`` (runs/fixed_outline.rst).

The net is now built as a tree after the chains are stitched
(``flow/dbf_top/repair.tcl``), and the placer is kept off it. The 23,252
sinks are split by halves along the longer side of their box into groups of
at most 32, each driven by a ``BUFx4`` at the sink nearest the group's
centre. Levels of ``BUFx12f`` (12 leaves each), ``BUFx16f`` (8) and
``BUFx16f`` (4) follow, and a ``BUFx16f`` near the pin drives the top level.
The runs below were made on the rebalanced pipeline (RTL of c22d860), each
from the repair stage.

=====================================  ==============================================  ==================================
Top of the tree                        Worst slew at SS                                Report
=====================================  ==============================================  ==================================
one buffer at the pin driving 16       1,189 ps at ``scan_enable_upper_15/A``          routed ECO, flow electrical report
one buffer driving 4, on M5 to M7      512 ps at ``scan_enable_top_3/A``               routed ECO, flow electrical report
4 top buffers chained west to east     no violation                                    routed ECO, flow electrical report
the same, in the sign-off              9 pins over, 480 ps behind a shared inverter    sign-off ``electrical``, b766e4c
an inverter copy for each gate         see the sign-off run of the release             sign-off ``electrical``
=====================================  ==============================================  ==================================

The top levels are wire-bound. On M5 to M7 the nets read about 19 ohm/um,
so a net from the pin to the far quadrant alone gave 500 ps of slew. Each top
buffer now drives the next one as well as its own four upper buffers, so no
net between buffers spans more than about 130 um, and those nets are routed
on M5 to M7.

The flow's electrical report times ``scan_en`` as a constant, which gives its
drivers no transition, and it missed the fourth case. Synthesis had shared one
inverter of ``scan_en`` among six memory wrapper gates (the chip enable is
gated in shift) over 115 x 80 um, and the sign-off read 479.9 ps at
``u_linebuf.g_chroma_macro[0].u_sram._016_/B``. Each such gate now gets its
own copy of the inverter, placed beside it and fed from the tree. Judge this
net by the sign-off ``electrical`` check, not by the flow's report.

The instance and net names differ (``scan_enable_buffer_LEVEL_N`` drives
``scan_enable_LEVEL_N``). With equal names, the first clean run at 05735ff
wrote a netlist that the sign-off command's simulator, power and IR steps
could not read.
