First routed layout of the current RTL
=======================================

This run took the trial 5 placement (RTL of commit 3298a00) through the
back end of commit 6df378d, with the chains in leaf order and 10 ps of hold
margin (:doc:`be_clock_tree`), on seven threads. It routed clean, and its
extracted timing showed two faults of the flow, which the next run fixes.

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
4_1_cts     3_3_place    +3.5 ps    0          7.0 ps     .          .         12,571 um2
4_2_shift   4_1_cts      .          .          10.0 ps    .          .         12,575 um2
5_1_grt     4_2_shift    -0.9 ps    -1.4 ps    10.0 ps    0          .         12,584 um2
5_2_route   5_1_grt      .          .          .          .          0         12,584 um2
6_final     5_3_fill     -226.8 ps  -269.2 ps  -2.6 ps    .          0         12,584 um2
=========== ============ ========== ========== ========== ========== ========= ==========

Setup is at SS in the functional mode and hold the worse of SS and FF. The
4_2_shift row gives shift-mode hold. The 6_final row is read from the
extracted SPEF, and its shift-mode hold was -14.1 ps at SS. Utilization is
52% after the tree. The router's counts over its passes were::

  16,042   2,354   1,725   60   4   0        (53 min on seven threads)

and the same placement with the chains in location order, routed beside it on
eight threads, went 15,758, 2,159, 1,616, 82, 6, 4, 4, 2, 0 in 58 minutes.

scan_en had no buffer
---------------------

The worst setup path ran from the forward pipe into the chip enable of a
line-buffer macro, with a slew of 3.8 ns in the middle::

  2.52   41.69   73.38  418.87 v u_forward.u_c_mul.out_valid$_SDFF_PP0_/QN
  6.94 3758.57   81.68  624.74 v _56429_/Y (OR3x1_ASAP7_75t_R)
  5.98 1158.23  930.74 1555.48 ^ _56431_/Y (INVx1_ASAP7_75t_R)
                 0.70 1740.96 ^ u_line_buffer.gen_macro[1].u_sram.u_macro/ce_in
                              -226.75   slack (VIOLATED)

The OR3 is the gate that blocks the macro's writes while ``scan_en`` is high,
and the slew came from its third input. ``scan_en`` drove all 7,406 SE pins
straight from the port, 8.8 pF with a slew of 198 ns at the SE pins, and 7,451
pins broke the slew limit. ``buffer_ports`` skips an input under case
analysis, and ``repair_design`` leaves its net alone. The tree stage now lifts
the constant for both commands, which gives the port its buffer and the net a
tree of 140 buffers, and sets it again after.

A chain start late on the clock
-------------------------------

In the shift mode ``scan_in[7]`` missed hold at its first flop by 14.1 ps::

  303.95  303.95   clock network delay (propagated)
   38.85  344.08 v input3605/Y (BUFx2_ASAP7_75t_L)
   18.71  362.79 v u_forward.gen_state[6].d_q[25]$_DFF_P_/SI
  364.00  364.00   clock network delay (propagated)
                   -14.06   slack (VIOLATED)

The leaf order had started chain 7 on a leaf 12 ps after the mean, and the
hop lost 24 ps between the placement estimate of the shift stage and the
extracted wires. The chain ends are port registers, so the tree stage now
starts and ends each chain on a leaf within 15 ps of the mean where one is
among the eight leaf groups nearest the south end.

An ECO stage (``flow/be_eco.tcl``) was also written that repairs the routed
database on its own extracted parasitics, one mode a run. Run on this layout
in the shift mode, it inserted 7 hold buffers and marked 14 nets for routing,
but its incremental detailed route counted 1,649,378 markers after its first
pass (25 minutes on three threads) and was stopped. The stage therefore stays
out of the chain to the final files (``make eco`` runs it alone) until the
incremental route is mended.

Unchecked
---------

The GDS of the location-order layout was never streamed, because the final
files had no recipe and make kept the old DEF's time. They now have one. The
whole sign-off run on this layout is recorded in :doc:`signoff_first`.
Every figure with an SRAM path rests on the macros' typical-only view and is
an estimate.
