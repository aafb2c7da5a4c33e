Third routed layout: sign-off in both modes
===========================================

This layout adds the two fixes that :doc:`signoff_second` called for. In the
flow's own sessions of the tree, shift and global-route stages, the
core-clock scan inputs are repaired against a min input delay of -25 ps (the
sign-off SDC keeps 0), and ``repair_design`` keeps a 10% slew margin at
global route. It was built from the trial 5 placement (RTL of 3298a00) by the
back end of commit bd2eedf on seven threads.

``signoff run signoff/elara_adi.toml -j 10 --record`` on it passed every
check but two, and those two (``slack`` and ``electrical``) failed only on the
pending rows of the second run, under which nothing failed any more. With the
rows removed, the run was repeated (``-j 5 --record --out
build/signoff/final``, 40 minutes) and passed::

  SIGNOFF PASS elara_adi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` holds that run's figures.

Stages
------

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
4_1_cts     3_3_place    -1.3 ps    -1.4 ps    7.5 ps     .          .         12,622 um2
4_2_shift   4_1_cts      .          .          10.0 ps    .          .         12,627 um2
5_1_grt     4_2_shift    +0.1 ps    0          0.5 ps     0          .         12,640 um2
5_2_route   5_1_grt      .          .          .          .          0         12,640 um2
6_final     5_3_fill     +16.6 ps   0          +5.6 ps    .          0         12,640 um2
=========== ============ ========== ========== ========== ========== ========= ==========

Hold in the 4_1_cts to 5_1_grt rows is read against the tightened scan
inputs, so 0.5 ps there leaves about 25 ps at those ports under the sign-off
SDC. The three stages inserted 2,363, 62 and 104 hold cells. The router went
14,923, 2,300, 1,663, 67, 14, 13, 13, 0 in 54 minutes.

Sign-off figures
----------------

=============================== ==================================================
figure                          value
=============================== ==================================================
setup slack, SS / TT / FF       +28.3 / +136.0 / +197.0 ps (``func``), the worst
                                from ``out_ready`` into the corner-turn FIFO
hold slack, SS / TT / FF        +24.4 / +13.0 / +5.6 ps, the same in ``shift``
worst slew, capacitance         0.2842 ns (0.32 allowed), 16.86 fF (23.04)
clock latency, skew, slew       321.9 ps at SS, 50.4 ps, 47.7 ps at TT
port registers                  within 21.3 ps of the mean
placed cells, cell area         53,162 cells, 7,447.7 um2, utilization 52.6%
wire length                     340,733 um, 545,383 vias
power (TT, workload)            96.85 mW, of which 78.67 mW in the macros
static IR drop                  0.92% (6.42 mV), at a corner-turn bank
DRC                             0 markers judged, 21,603 in rules that stock
                                blocks break too
coverage, mutants               99.5% / 99.3%, 29 of 30 and 20 of 20
=============================== ==================================================

The project's own checks passed on this layout: the scan shift simulation
through all 16 chains and 7,273 flops of the final netlist, nothing above M7
with the grid on 10.8% of the M6 and 10.0% of the M7 tracks, an SLVT share of
17.8%, the floorplan check, the four-state reset check and the workload at
``BATCH_LINES`` 8, 12 (refused) and 16. ``make views`` wrote the GDS, the
LEF abstract, a Liberty model at SS, TT and FF (one session each), the
netlist, the SPEF and both SDCs.

Power, IR drop and every SRAM path rest on the macros' abstract, typical-only
models and are estimates. The DRC deck ran on 55 of the die's 273 windows,
as sign-off draws them.
