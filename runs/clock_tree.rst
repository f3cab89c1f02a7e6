Clock tree in SLVT
==================

The routed layout of the fixed outline had 419.4 ps of clock insertion at SS
(runs/fixed_outline.rst). The figure counted the port driver, which the
constraints put ahead of the ``core_clk`` pin. The clock report now counts
from the pin, as doc/interface.rst defines the block's latency, and shows the
driver on a line of its own. On the same routed layout it reads 398.5 ps,
with 20.9 ps in the driver, still over the limit of 380 ps.

The latest path on the placed tree runs through the LVT trunk, the RVT gate
of the buffer branch at the die centre and five LVT levels below it:

.. code-block:: text

   core_clk (in)                                   27.9    27.9
   clock_trunk_0/Y (BUFx16f_ASAP7_75t_L)           41.9    69.7
   clock_trunk_1/Y (BUFx16f_ASAP7_75t_L)           78.6   148.3
   u_gate_buffer.u_cell/GCLK (ICGx1_ASAP7_75t_R)   38.7   187.0
   clkbuf_0__3176_/Y (BUFx12f_ASAP7_75t_L)         25.4   212.4
   clkbuf_2_0_0__3176_/Y (BUFx16f_ASAP7_75t_L)     31.9   244.3
   clkbuf_3_1_0__3176_/Y (BUFx16f_ASAP7_75t_L)     48.3   292.6
   clkbuf_4_9__f__3176_/Y (BUFx16f_ASAP7_75t_L)    55.6   348.3
   clkbuf_leaf_164__3176_/Y (BUFx8_ASAP7_75t_L)    58.5   406.7
   ...luma_line[370]$_DFFE_PP_/CLK                  1.8   408.6

Every part of the path is cell delay at the tree's 55 ps slew target, except
the trunk wire, so the threshold of the clock cells is the first lever. The
gates, the two trunk buffers and the buffers that the tree builder may use
are now SLVT (``flow/dbf_top/clock_tree.tcl``). The slew target, the trunk
and the gate positions are unchanged. Both trees below were built on the
same placement of the fixed outline (RTL of 8dc325b); the second run also
has the new scan enable tree.

Placed tree, clock report with placement parasitics, insertion from the pin
without the derate:

=============================  ============  ============
Figure                         LVT tree      SLVT tree
=============================  ============  ============
insertion SS                   380.7 ps      312.8 ps
insertion TT                   290.0 ps      249.7 ps
insertion FF                   240.3 ps      218.6 ps
skew SS                        15.0 ps       13.5 ps
skew FF                        21.1 ps       26.8 ps
memory clock pins at SS        365.7-374.7   299.3-309.9
tree buffers                   864           774
gates                          6 (RVT)       6 (SLVT)
setup after the tree, SS       +3.4 ps       -0.1 ps
hold after the tree, FF        +10.0 ps      +10.0 ps
=============================  ============  ============

The latest sink of the SLVT tree is a classifier register behind its gate,
with three levels above the gates and three below. The specification's
clocking section holds the budget for each part. The routed figure is
recorded with the sign-off run of the rebalanced pipeline.
