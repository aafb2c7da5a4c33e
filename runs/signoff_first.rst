Sign-off run on the first routed layout
=======================================

``signoff run signoff/elara_adi.toml -j 6 --record`` ran every group in both
modes (``func``, ``shift``) at SS, TT and FF on the layout of
:doc:`route_first` (scripts of commit 6df378d, RTL of 3298a00). It took 33
minutes and ended in ``SIGNOFF FAIL``, with 24 checks passed::

  FAIL  electrical   7 of 13 items passed
  OPEN  slack        29 of 36 items passed
  FAIL  lvs          7 of 8 items passed     (only the stale pending row)
  OPEN  clocks       14 of 16 items passed
  FAIL  routing      7 of 8 items passed     (only the stale pending row)
  SIGNOFF FAIL elara_adi (not signed off): 24 passed; failed: routing, lvs, electrical; open: slack, clocks

Routing and LVS themselves passed (no router marker, open or short, every
port labelled). They failed only because ``signoff/pending`` still listed the
B = 8 trial's misses, and a row under which nothing fails must go. Those rows
are removed.

Misses
------

=================== ================================================================ ==========================
check               figure                                                           cause
=================== ================================================================ ==========================
electrical          slew 255.5 ns at SS on SE pins, 7,440 pins over 0.32 ns, in     ``scan_en`` unbuffered
                    both modes and at every corner
slack, setup        -226.75 ps at SS in ``func``, 2 endpoints, -0.2692 ns in all      the same slew, through the
                                                                                     scan write block into a
                                                                                     line-buffer chip enable
slack, hold         -15.6 ps at SS, -10.0 ps at TT, -9.8 ps at FF, both modes,       chain 7 started on a late
                    one endpoint (``scan_in[7]`` to its first SI pin)                leaf
clocks              clock slew 61.7 ps at TT (at most 60) at                         the flop stood at the
                    ``u_core_reset_sync.stage1``                                     ``rst_n`` pin, 55 um from
                                                                                     its leaf
=================== ================================================================ ==========================

:doc:`route_first` gives the causes and the fixes, which the tree stage now
carries. The clock-slew fix moves the first stage of the core reset
synchronizer beside its second before the tree is built.

Figures
-------

=============================== ==================================================
figure                          value
=============================== ==================================================
die, core                       25,979 and 24,021 um2, aspect 1.600
placed cells, cell area         52,990 cells, 7,392.2 um2, utilization 52.4%
wire length                     339,345 um (M2 99,670, M3 133,477, M4 70,141,
                                M5 18,627, M6 16,595, M7 835), 544,226 vias
power (TT, workload)            96.86 mW, of which 78.67 mW in the macros
static IR drop                  0.92% (6.41 mV), at a corner-turn bank
DRC                             0 markers judged, 21,488 in 13 rules that stock
                                blocks break too, on 55 of the die's 273 windows
coverage                        99.5% lines, 99.3% branches
mutants                         29 of 30, 20 of 20 in control logic
=============================== ==================================================

The power, the IR drop and every SRAM path rest on the macros' abstract,
typical-only models (Liberty and the ``power.macro_mw`` figures), so they are
estimates. The drop is fed over the block's 54 M7 pin shapes of each rail,
where the package feeds land. The surviving mutant (``nan_in`` of operand a
in the back-substitution multiply-add) is the one argued unobservable in
:doc:`../doc/verification`. The ``record`` check wrote these figures to
``runs/signoff.csv`` and compared nothing.
