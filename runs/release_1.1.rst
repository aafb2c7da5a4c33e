Release 1.1
===========

Release 1.1 is the clock tree and hold repair of :doc:`clock_tree_trials`
(the shared tree with the SRAM buffers as its sinks, the leaf pass, the
delay cells behind the gates, hold repair with the HB cells and the SRAM
hold margin), with the ECO stage's route in sessions of its own. The RTL,
the testbench and its cases are those of 1.0.1.

How it was built
----------------

The layout is the first 1.1 build (:doc:`build_1.1_first`). A fresh clone of
``b6def56`` with an empty build folder ran every stage through the fill from
13:22:23 at 8 threads. Its ECO stage stopped in the incremental route, so
``657085e`` made the stage route each attempt in a new OpenROAD session, and
the stage ran again in the same folder at 8 threads from 17:39. That commit
changes only the ECO stage's scripts, which are inputs of the ECO stages
alone, so no earlier stage ran again. ``make final views views-check
final-picture floorplan-check scan-check layer-check slvt-check xcheck
batch-lines hold-cells`` then ran the rest.

The flow of the release commit is that of ``657085e``. The commits between
them add and revert the chain-hop margin of :doc:`build_1.1_hop_margin`
(``efef50e``, ``ddb9a7f``), commit the views built here and change
documents and records. Over the same folder the release commit ran no stage
again: ``make final views views-check final-picture floorplan-check
scan-check layer-check slvt-check xcheck batch-lines`` ran only the
project's own checks, then ``signoff run signoff/elara_adi.toml -j 6
--record`` recorded the figures (committed as ``e7b4904``, the release
commit), and ``signoff run signoff/elara_adi.toml -j 8 --release`` judged
the same build from that commit. The ``-j`` of a sign-off run sets only how
many checks run at once. Before the views were committed, a plain sign-off
run on this build (``-j 6``, from 19:27) failed only ``rebuilt`` (the
committed views were still 1.0.1's) and ``record`` (the recorded figures
were 1.0's, and the wire length lay 2.8% above them); every other check
passed.

The release commit itself has not yet been built from an empty folder in
one run, as the 1.0 releases were (:doc:`release_reproduction`,
:doc:`release_1.0.1`); its stages are equal by content to those that made
this layout.

The build overlapped other runs of this project on the machine: trials at
up to 6 threads from 13:20 to 14:10, and the build of
:doc:`build_1.1_hop_margin` (8 threads) from 17:48 on. The stage times are
longer than on a quiet machine.

Stages
------

================================ ========= ==========================================
stage                            time      notes
================================ ========= ==========================================
platform to detailed placement   11.6 min
clock tree                       10.2 min  1,604 hold cells
shift                            1.5 min   85 hold cells
global route                     13.3 min  495 hold cells, then 5 more in the
                                           second round
detailed route                   53.3 min  0 violations, 351,529 um of wire
fill                             0.2 min
ECO, functional round            68 min    19 hold cells, 240 nets routed again, in
                                           the second attempt
ECO, shift round                 4.1 min   input copied
final files, GDS, reports        7.1 min
views, hand-off SDCs, models,    21.5 min  three model sessions and a fit a corner
checks, picture
project checks, hold cells       6.8 min
sign-off, ``--record``           28.4 min  ``-j 6``, ended 21:18:56
sign-off, ``--release``          20.0 min  ``-j 8``, ended 21:41:34
================================ ========= ==========================================

ECO rounds
----------

On the extracted wires the main flow's database read::

  ECO func before SS: setup WNS 41.0 ps, TNS 0.0 ps, hold WNS 17.3 ps
  ECO func before TT: setup WNS 149.5 ps, TNS 0.0 ps, hold WNS 13.2 ps
  ECO func before FF: setup WNS 207.5 ps, TNS 0.0 ps, hold WNS 2.6 ps

Setup cleared the 22 ps trigger; hold at FF missed the 12 ps trigger on 11
chain hops between clock domains, ten of them into line-buffer seed
registers. The functional round repaired 18 endpoints with 19 hold cells.
Its first route attempt stopped on DRT-1231 in its third pass, on
``u_forward.r0_tag[4]`` ``SI`` (a pin that kept its wire), and the second, in a
new session with that net unrouted, went from 5,703 markers to 0 in seven
passes::

  ECO func: DRT-1231 on u_forward.r0_tag[4]$_DFF_P_/SI, route again with _01051_ unrouted (attempt 2)
  ECO func: 240 touched nets routed, 482 other nets whose wires changed
  ECO func after SS: setup WNS 40.0 ps, TNS 0.0 ps, hold WNS 26.5 ps
  ECO func after TT: setup WNS 149.2 ps, TNS 0.0 ps, hold WNS 20.6 ps
  ECO func after FF: setup WNS 207.3 ps, TNS 0.0 ps, hold WNS 13.0 ps
  ECO func: routed and written in attempt 2

The shift round read hold at +13.0 ps at FF and copied its input.

Figures against 1.0
-------------------

The 1.0 column is the release 1.0.1 build, whose layout is 1.0's. The ECO
readings are the ECO stage's own, on the extracted wires, before its
functional round repairs; the other figures are sign-off's, from the
``report.json`` of the release run. Power, IR drop and every SRAM path rest
on the macros' typical-only models, so those figures are estimates.

=============================== ======================= =======================
figure                          1.0                     1.1
=============================== ======================= =======================
ECO reading, setup SS / TT / FF +11.2 / +126.8 / +188.0 +41.0 / +149.5 / +207.5
ECO reading, hold SS / TT / FF  +36.3 / +21.4 / +11.0   +17.3 / +13.2 / +2.6
ECO repair                      20 cells new, 4 resized 19 cells new
sign-off setup SS / TT / FF     +33.9 / +148.9 / +209.1 +40.0 / +145.8 / +204.2
sign-off hold SS / TT / FF      +23.6 / +22.2 / +12.4   +26.5 / +20.6 / +13.0
(``func`` and ``shift`` alike)
``core_clk`` skew at SS         52.3 ps                 43.7 ps
``core_clk`` mean latency, SS   320.4 ps                312.6 ps
port registers from the mean    21.1 ps                 20.8 ps
clock-pin slew at TT            46.4 ps                 46.7 ps
hold-repair cells, final        3,941                   2,208
placed cells                    54,582                  53,204
cell area                       7,551.6 um2             7,417.6 um2
utilization                     53.1%                   52.5%
wire length                     342,120 um              351,589 um
power at TT on the workload     97.01 mW                96.30 mW
of it outside the macros        18.35 mW                17.64 mW (-3.9%)
static IR drop                  0.92% (6.41 mV)         0.92% (6.41 mV)
SLVT share                      17.3%                   17.6%
=============================== ======================= =======================

Hold-repair cells by class
--------------------------

``scripts/hold_cells.py`` (``make hold-cells``) counted the hold cells of
each final netlist; for 1.0 it read the release 1.0.1 build's netlist. Each
cell counts once, in the first class that it serves in the order below, and
under "serving" in every class that it serves.

1.0 (3,941 cells, all ``BUFx2_ASAP7_75t_R``, 287.3 um2)::

  class                 cells  shared  serving  endpoints  area um2
  SRAM inputs             733     193      733       1400   53.4357
  scan paths             1970     153     2078       1665  143.6130
  ports                   510       0      510        291   37.1790
  register to register    728       0      975       2557   53.0712
  total                  3941     346                5913  287.2989

1.1 (2,208 cells: 2,188 ``HB4xp67_ASAP7_75t_R`` and 20 ``BUFx2_ASAP7_75t_R``,
224.8 um2; the ECO round inserted 19 of them)::

  class                 cells  shared  serving  endpoints  area um2
  SRAM inputs             118      27      118        757   12.0139
  scan paths             1365      77     1381       1374  138.8453
  ports                   199       0      199        268   20.3099
  register to register    526       0      614        989   53.5961
  total                  2208     104                3388  224.7653

The SRAM inputs take 118 cells where 1.0 took 733, with the SRAMs clocked
early on purpose, and 1.1 repairs with the HB delay cells where 1.0 used
BUFx2. The scan paths keep the largest share: a chain hop has no logic
between its flops, so a hop whose two clock arrivals leave less than its
hold requirement needs a cell.

Goals of the release
--------------------

================================ ============ ============================== =====================================
goal                             limit        best figure                    what limits it
================================ ============ ============================== =====================================
main flow clear of the ECO       hold 12 ps   11.2 ps at FF                  hold at the SRAM inputs and at the
stage's triggers                 at FF        (:doc:`build_1.1_hop_margin`); chain hops between domains loses up
                                              2.6 ps in this build           to 27.0 and 18.9 ps from the
                                                                             global-route estimate to the
                                                                             extracted wires, cause not known;
                                                                             missed on three builds
hold-repair cells                2,600        2,208                          met
``core_clk`` skew at SS          35 ps        43.7 ps                        the tree is balanced on placement
                                                                             estimates, and routing moves the
                                                                             domain means by 15 to 41 ps unevenly
power at TT on the workload      96.1 mW      96.30 mW (estimate)            outside the macros 17.64 mW, 3.9%
                                                                             below 1.0's 18.35: clock 3.47 to
                                                                             3.00 mW, logic 10.44 to 10.12 mW,
                                                                             registers 4.44 to 4.51 mW; 0.21 mW
                                                                             more was needed
================================ ============ ============================== =====================================

The attempts at the first goal were the routed trial t11 of
:doc:`clock_tree_trials` (SRAM read addresses at 6.1 ps), the first 1.1
build (chain hops at 2.6 ps) and :doc:`build_1.1_hop_margin` (an SRAM read
address at 11.2 ps). The skew goal was tried with the tree-stage trials t1
to t13, the routed t11 and this build; the power goal with the same builds.
None of these goals is a target of the specification, so each stays listed
here and in the README, and the release goes on.

Every target of the specification is met: setup +40.0 ps at SS (20 ps
asked), hold at least +13.0 ps at every corner in both modes (10 ps asked),
the port budgets and uncertainties as locked, port registers within 20.8 ps
of the mean (30 ps), SLVT 17.6% (32%), IR drop 0.92% (3%), nothing above
M7, scan shift through every chain, and the sign-off run below.

Verdict
-------

The release run, on commit ``e7b4904`` over the same build, ended with::

  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

with nothing pending and ``report.json`` marked as a release. Its
``figures:`` line is the same as that of the ``--record`` run, and
``report.json`` reads setup +40.0 / +145.8 / +204.2 ps and hold +26.5 / +20.6 / +13.0 ps at
SS / TT / FF in both modes, ``core_clk`` skew 43.7 ps and mean latency
312.6 ps at SS, 53,204 placed cells, 7,417.6 um2 of cells, 351,589 um of
wire, 96.30 mW (estimate) and 0.92% IR drop (estimate). The committed views
equal the ones that this build wrote (``rebuilt``, 13 of 13), and
``signoff lock`` passes, so the locked testbench and its cases are those of
1.0.1.
