Flush and reset repair
======================

This record covers the one RTL change since the freeze (:doc:`rtl_freeze`):
the repair of three faults in the flush handshake and the two resets, the
tests that show them, and the layout built from the repaired RTL. The faults
and the review of the repair are FR-1 to FR-6 in ``doc/design_review.rst``.
Figures on SRAM paths, power and IR drop rest on the macros' typical-only
models and are estimates.

Faults
------

FR-1. In ``elara_csr`` the flush request register gave the synchronized
acknowledge priority over a CTRL write, so a FLUSH written while the previous
flush's acknowledge was up was dropped and FLUSH_BUSY fell although nothing
had been carried out for it. A FLUSH written while the request was still up
but already acknowledged by the core was merged into a flush that was done,
while the core had already reopened admission. Either way a batch begun
after the first flush stayed in a partial tile, and STOPPED never rose.

FR-2. The core's ENABLE synchronizer was cleared by the core reset alone.
With both resets at their minimum lengths, or ``presetn`` up to 28 ns ahead
of ``rst_n``, the core left its reset about 12.5 ns after ``rst_n`` fell and
took ENABLE again before the APB reset had cleared it on ``pclk`` (up to
30 ns after ``presetn`` fell). It then loaded SETUP and admitted a batch on
the old values, and from power-up on whatever ENABLE and SETUP powered up as.

FR-3, found by the review of the first repair. A core reset during the flush
acknowledge cleared ``flush_ack`` after the ``pclk`` side had seen it. The
core acknowledged the same request again after the reset, and that second
acknowledge ended a FLUSH written three or four ``pclk`` cycles later before
the core had carried it out (120 of 976 cases of a sweep of the reset time
and the second write's edge).

Repair
------

- ``elara_csr``: a FLUSH written while the request is up is merged; one
  written while the acknowledge is still returning waits in
  ``flush_queued`` and is raised once the acknowledge has fallen. FLUSH_BUSY
  is the request or the held request.
- ``elara_control``: admission stays closed from the request until the core
  sees it fall, so no batch begins between a flush and a FLUSH merged into
  it. The flush synchronizer and ``flush_ack`` reset with the core's copy of
  the APB reset, and a request pending in a core reset is acknowledged
  there. The core reads ENABLE as 0 while that copy is up.
- ``elara_adi``: ``u_apb_reset_core_sync``, a second ``elara_reset_sync`` of
  ``presetn`` on ``clk``.

The cell count grows by three flops (two synchronizer stages and the held
request) and a few gates. ``doc/interface.rst`` gives the merge rule,
FLUSH_BUSY's rise and fall, the crossing times and the power-up order of
the resets.

Tests
-----

Each case below failed on the RTL before the repair it covers and passes
after it (the bench built by Verilator, ``races`` at seed 10 and
``resets_together`` at seeds 7 and 8)::

  second FLUSH at offset 2: next batch begun before it
  ERROR at 973.126 ns, core cycle 778: FLUSH_BUSY fell after a second FLUSH at offset 2, poll 1, with the next batch still held
  ERROR at 3473.126 ns, core cycle 2778: batch begun before a second FLUSH at offset 2 never left, 16 out beats missing

  ERROR at 1695.626 ns, core cycle 1357: beat taken after both resets before ENABLE was written
  ERROR at 1695.626 ns, core cycle 1357: batch 0 began during an APB reset

  ERROR at 9800.626 ns, core cycle 7840: FLUSH_BUSY fell after a second FLUSH at offset 4, poll 0, with the next batch still held
  ERROR at 12300.626 ns, core cycle 9840: batch begun before a second FLUSH at offset 4 never left, 16 out beats missing

The first block is FR-1 on the original RTL, the second FR-2 on the original
RTL, and the third FR-3 on the RTL with only the first repair. The power-up
case of FR-2 failed from 5 of 40 random Verilator start states on the
original RTL and from none on the repaired one. ``tests/unit_csr`` now
expects a FLUSH written behind the acknowledge to be held and carried out
(two flushes for two merged requests and a held one) and fails on the
original ``elara_csr``. The
four-state check (``tests/xcheck``) holds both resets at their minimum
lengths. It passes on the old RTL too, because Icarus takes an unknown
condition as false.

The function group on the final tree (``signoff run --only
lock,design,bench,coverage,mutants -j 6``) passed: coverage 99.49% of lines
and 99.29% of branches, mutants 29 of 30 and 20 of 20 in control. The
survivor is the NaN test of operand a in ``elara_fp_fma``, which ``make
equiv`` proves equal (``doc/verification.rst``).

Layout
------

The repaired RTL is built in a clone of this repository with its own build
folder at 8 threads (``make signoff``). The first start, at ``fbaccb0``, was
stopped in synthesis: the floorplan derived the die from the new netlist's
6,924.8 um2 of cells as 203.904 x 127.440 um, one site wider than the
frozen outline, so ``flow/floorplan.tcl`` now prints the derived outline and
applies the frozen one (``5c5a4f5``). The second start was stopped in
detailed routing when the review found FR-3. The third, at ``7318fd2``, ran
from an empty folder:

================================ ========= ==========================================
stage                            time      notes
================================ ========= ==========================================
synthesis to detailed placement  9.5 min   die 203.850 x 127.440 um, starting
                                           utilization 49.88%; 41 spare groups,
                                           1,822 cells, 201.3 um2
clock tree                       5.0 min
shift                            0.8 min
global route                     7.6 min   setup +18.9 ps and hold +15.8 ps at
                                           global route, no overflow
detailed route                   46.2 min  0 violations
ECO, functional round            stopped   see below
================================ ========= ==========================================

On the extracted wires the main flow's database read::

  ECO func before SS: setup WNS 31.7 ps, TNS 0.0 ps, hold WNS 25.3 ps
  ECO func before TT: setup WNS 144.1 ps, TNS 0.0 ps, hold WNS 19.7 ps
  ECO func before FF: setup WNS 205.2 ps, TNS 0.0 ps, hold WNS 10.9 ps

Hold at FF was under the 12 ps trigger, and the round added six hold cells.
Its incremental route stopped on DRT-1231 in all four attempts, each time on
other pins of nets it had not been given::

  ECO func: DRT-1231 on spare_g24_flop_2/SI, route again with spare_g24_low_0 unrouted (attempt 2)
  ECO func: DRT-1231 on u_forward.u_update_fma.sum_1[69]$_DFF_P_/D, route again with u_forward.u_update_fma.merged_sum\[69\] unrouted (attempt 3)
  ECO func: DRT-1231 on u_control.snap_stall_count[13]$_SDFF_PP0_/SI, route again with net5995 unrouted (attempt 4)
  [ERROR DRT-1231] Pin u_forward.gen_state\[5\].c_q\[5\]$_DFF_P_/SI does not have access point

The incremental route computes access points for the pins of the nets it is
given, and a later pass that rips up a kept net finds none on that net's
pins. Destroying the named net's wire only moves the stop elsewhere, so the
stage now follows one stopped attempt with a route of the whole die from its
guides (``61fc8b8``). On that run the second attempt routed clean in 29.7
minutes, but it read::

  ECO func after FF: setup WNS 205.7 ps, TNS 0.0 ps, hold WNS 10.4 ps
  _70774_/B                             320.00  324.28   -4.28 (VIOLATED)

and the stage failed, because the log check found the first attempt's
DRT-1231 without a recovery line of the form it reads. The slew miss is not
from the ECO: the main route's layout read 326.4 ps on the same net
(``_15315_``, a NAND2x1 with five loads) once extracted, which global route's
repair on estimated wires had not seen. The stage now writes the recovery
line the check reads and repairs slew and capacitance on the extracted
wires ahead of the timing repair (``ac3b8e1``, ``a8593b9``). A first form
also counted fanout violations, and ``sta::max_fanout_violation_count``
crashed the session (signal 11 in ``CheckFanouts::check``). A whole route
after the repair also moves hold: the repair's 13 ps at FF came out at
10.4 ps, above the specification's 10 ps but under the 12 ps trigger.

The next run of the stage (``a8593b9``, from the same routed database)
found five slew pins, buffered ``_15315_`` with two cells, added six hold
cells, stopped again on DRT-1231 at ``spare_g24_flop_2/SI`` in the
incremental attempt, and routed the whole die clean in its second::

  ECO func: 5 slew and capacitance violations
  [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  ECO func after SS: setup WNS 31.4 ps, TNS 0.0 ps, hold WNS 26.9 ps
  ECO func after TT: setup WNS 145.7 ps, TNS 0.0 ps, hold WNS 21.1 ps
  ECO func after FF: setup WNS 206.2 ps, TNS 0.0 ps, hold WNS 11.6 ps
  place3775/A                           320.00  326.87   -6.87 (VIOLATED)

The whole-die route moved 15 other pins over the 320 ps slew limit at SS
(by 0.2 to 6.9 ps). All 15 are loads of one net, ``net3779``, which
placement's repair drives from a BUFx6f to 57 loads, and the new route gave
it a longer wire. So the round ends with a slew miss it did not have before
the route, and the shift round, which repairs hold only, then found hold at
FF of 11.6 ps and added seven hold cells. Its incremental route stopped on
DRT-1231 at ``u_forward.u_d_mul.out_result[26]$_DFF_P_/SI`` and it went on to
a whole-die route of its own, so no layout of this build reached the final
database, the views or a sign-off run while this record was written.

Global route repairs slew with 10% of margin, but ``_15315_`` and
``net3779`` came out of a routed layout over the limit.

The ECO stage on this build's routed database
-------------------------------------------------

Three probes on the build's ``5_3_fill.odb`` decided the next form of the
stage, each in an OpenROAD session of its own at four or eight threads:

- ``detailed_route`` on the unchanged database, no cell added, moved or
  extracted, read 585 violations in its first pass and stopped on
  ``[ERROR DRT-1231] Pin spare_g24_flop_2/SI does not have access point``,
  the pin of the stage's first attempt. Pin access itself reported
  ``#stdCellPinNoAp = 0``. So the stop does not come from the repair or
  from the wires put back after extraction, and no incremental route of
  this layout gets past it.
- ``repair_design -slew_margin 10`` on the extracted wires of that database
  found 4 nets within 10% of the limit and added 7 buffers.
- On the ``6_1_eco.odb`` of the run above (15 pins of ``net3779`` over the
  limit), swapping the net's driver ``place3780`` from
  ``BUFx6f_ASAP7_75t_L`` to ``BUFx6f_ASAP7_75t_SL``, a cell with the same
  footprint, pins and metal, left no pin over the limit on the same
  extracted wires.

The stage was changed accordingly (``77a23a8``): a round that repairs
routes the whole die again from its guides with no incremental attempt;
the functional round repairs slew with a 10% margin, hold to 16 ps in
place of 13 ps, since the whole-die route had taken 13 ps to 10.4 and
11.6 ps, and the shift mode's hold too, by moving the case on ``scan_en``
to the flops' SE pins in the same session; after the route each round
swaps any driver still over a slew or capacitance limit to its SLVT cell
and writes the swap into the routed database (``flow/be_eco_swap.tcl``).
``flow/check_log.py`` no longer passes any DRT-1231. The stage ran from the
same ``5_3_fill.odb``, the earlier stages unchanged::

  ECO func: 5 slew and capacitance violations
  [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
  [INFO RSZ-0032] Inserted 712 hold buffers.
  ECO func: worst shift-mode hold 16.0 ps
  ECO func: 719 cells new, 0 resized or moved, 0 removed, 1397 nets to route again
  ECO func detailed route DRC markers: 0
  ECO func after SS: setup WNS 32.7 ps, TNS 0.0 ps, hold WNS 33.6 ps
  ECO func after TT: setup WNS 144.5 ps, TNS 0.0 ps, hold WNS 23.3 ps
  ECO func after FF: setup WNS 205.5 ps, TNS 0.0 ps, hold WNS 13.0 ps
  ECO func: 0 pins over a slew or capacitance limit after the route, 0 drivers swapped, 0 pins left
  ECO shift before FF: setup WNS 1081.8 ps, TNS 0.0 ps, hold WNS 13.0 ps
  ECO shift: no repair needed

The functional round took 26 minutes at 8 threads, 19.9 of them in the
route (seven passes, 16,557 violations to 0), and the shift round one
minute. The route took FF hold from 16 to 13.0 ps, a loss of 3 ps where
the two earlier whole-die routes lost 2.6 and 1.4 ps. The 712 hold buffers
are plain buffers: the round uses ``repair_timing -hold`` with the
platform's buffers, not the HB delay cells of the earlier stages.


Final database, views and sign-off
----------------------------------

From the ECO stage's output the same clone built the final database, GDS
and reports (3 minutes), the views, hand-off SDCs, timing models and their
checks (17.3 minutes, about 4.4 a corner for the models) and the project's
layout checks, all at 8 threads, with every check passing::

  PASS: 16 chains, 7276 flops, every pattern shifted through
  PASS: nothing above M7, grid within 30% of M6,M7 tracks
  PASS: SLVT share 16.3% of at most 32%
  SPARES PASS

``make views-commit`` copied the views into the tree (the abstract came out
byte for byte the same, the models and hand-off SDCs changed), and
``signoff run signoff/elara_adi.toml -j 8 --record`` on that build, with
``signoff/pending`` empty, took 13.5 minutes::

  SIGNOFF PASS elara_adi: 30 passed; not applicable: frozen, antenna, levels, record

Its figures, from the run's ``report.json`` and the flow's reports
(power, IR drop and every SRAM path rest on the macros' typical-only
models and are estimates):

=================================== ======================= =======================
figure                              release 1.1             repaired RTL
=================================== ======================= =======================
setup SS / TT / FF (``func``)       +40.0 / +145.8 / +204.2 +36.7 / +146.0 / +206.9
hold SS / TT / FF (both modes)      +26.5 / +20.6 / +13.0   +33.6 / +23.3 / +13.0
port registers from the mean, SS    20.8 ps                 21.2 ps
``core_clk`` mean latency, SS       312.6 ps                303.3 ps
clock-pin slew at TT                46.7 ps                 46.4 ps
worst data slew at SS               .                       303.3 ps (limit 320)
hold-repair cells, final            2,208                   2,914
standard cells (spares included)    53,204                  55,662 (1,822 spares)
cell area                           7,417.6 um2             7,641.6 um2
wire length                         351,589 um              355,140 um
power at TT on the workload         96.30 mW                96.33 mW
of it outside the macros            17.64 mW                17.66 mW
static IR drop                      0.92% (6.41 mV)         0.92% (6.41 mV)
SLVT share                          17.6%                   16.3%
=================================== ======================= =======================

The worst setup path at SS runs from ``out_ready`` to
``u_corner_turn.u_fifo.read_pointer[4]``, and the worst hold at FF ends at
the scan input of ``u_line_buffer.gen_seed_half[1].gen_seed[8].seed_q[6]``.
The 712 hold cells of the ECO round all serve register-to-register paths
(``scripts/hold_cells.py``), where the main flow's 2,202 HB cells serve
mostly the scan paths. This sign-off version reports no ``core_clk`` skew,
so none is given for this layout.
