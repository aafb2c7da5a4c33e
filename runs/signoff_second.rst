Second routed layout and sign-off run
=====================================

This layout carries the three fixes that :doc:`signoff_first` called for: a
buffer tree on ``scan_en``, chain ends on leaves near the clock mean, and the
first stage of the core reset synchronizer moved beside its second. It was
built from the trial 5 placement (RTL of 3298a00) by the back end of commit
a85f1a1 on eight threads, and ``signoff run signoff/elara_adi.toml -j 8
--record`` judged it in 23 minutes::

  OPEN  electrical   11 of 13 items passed
  OPEN  slack        30 of 36 items passed
  FAIL  clocks       16 of 17 items passed     (only the stale pending row)
  SIGNOFF FAIL elara_adi (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clock check passed in full (45.4 ps of clock slew at TT, port registers
within 22.5 ps of the mean) and failed only on the first run's pending row,
which is removed.

Stages
------

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
4_1_cts     3_3_place    +6.9 ps    0          7.3 ps     .          .         12,623 um2
4_2_shift   4_1_cts      .          .          10.0 ps    .          .         12,625 um2
5_1_grt     4_2_shift    +1.3 ps    0          10.0 ps    0          .         12,635 um2
5_2_route   5_1_grt      .          .          .          .          0         12,635 um2
6_final     5_3_fill     +21.5 ps   0          +1.4 ps    .          0         12,635 um2
=========== ============ ========== ========== ========== ========== ========= ==========

The tree stage inserted 140 buffers on ``scan_en`` and 2,367 hold cells, and
the shift stage 62 more. The router went 14,877, 2,321, 1,622, 46, 3, 3, 0
in 44 minutes. The 6_final row is the flow's own report on the extracted
SPEF, where shift-mode hold read -1.8 ps at SS and -3.0 ps at FF.

Misses
------

========== ========================================================== ==============================
check      figure                                                     cause
========== ========================================================== ==============================
slack      hold -9.83 ps at SS, -5.53 ps at TT, -4.37 ps at FF, both  the port budget counts from the
           modes, one endpoint: ``scan_in[7]`` to the first SI pin     clock mean, which came out
           of chain 7                                                 22 ps earlier when routed
electrical slew up to 0.3223 ns on 11 pins at SS (0.32 allowed), TT   repaired at global route with
           and FF pass                                                no slew margin
========== ========================================================== ==============================

The mean arrival of ``core_clk`` at SS fell from 347.9 ps in the tree
stage's estimate to 320.2 ps on the extracted layout. Every input budget
moves with it, and ``scan_in[7]`` reaches its first SI pin through a single
buffer, so it is the one endpoint without room. The next run repairs the
core-clock scan inputs against a min input delay of -25 ps in the flow's own
sessions and gives ``repair_design`` a 10% slew margin at global route.

Figures
-------

=============================== ==================================================
figure                          value
=============================== ==================================================
setup slack, SS / TT / FF       +22.5 / +140.6 / +201.0 ps (``func``), the worst
                                at SS from the line-buffer read select into the
                                back-substitution FMA (stage B1)
placed cells, cell area         53,106 cells, 7,442.8 um2, utilization 52.6%
wire length                     340,638 um, 545,359 vias, 810.7 um on M7
power (TT, workload)            96.85 mW, of which 78.67 mW in the macros
static IR drop                  0.92% (6.42 mV), at a corner-turn bank
DRC                             0 markers judged, 21,623 in rules that stock
                                blocks break too
clock latency, skew             320.2 ps at SS, 52.7 ps of skew
=============================== ==================================================

The project's own checks passed on this layout (``make views scan-check
layer-check slvt-check floorplan-check xcheck batch-lines``): the scan shift
simulation through all 16 chains and 7,273 flops, nothing above M7 with the
grid on 10.8% of the M6 and 10.0% of the M7 tracks, an SLVT share of 17.9%,
the floorplan check, the four-state reset check and the workload at
``BATCH_LINES`` 8, 12 (refused) and 16. The hand-off views were written,
one timing model a corner. Power, IR drop and every SRAM path rest on the
macros' abstract, typical-only models and are estimates.
