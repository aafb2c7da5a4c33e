Clock tree trials for release 1.1
=================================

Release 1.0 reached its margins by repair rather than by its tree
(:doc:`signoff_clean`). Its ``core_clk`` domains came out 48.6 ps apart at
SS, the free registers hung on a branch of their own behind five delay cells
at the port, and 3,941 hold cells were inserted. These trials rebuild the tree
from the 1.0 placement (``3_3_place.odb``, the same bytes as the release
build) with the changes of doc/design_review.rst ("Review of the release 1.1
clock change") and judge each idea at the tree and at global route. Nothing
here was routed in detail, so every figure is a placement or global-route
estimate, and figures on SRAM paths rest on the macros' typical-only model.

What changed in ``flow/be_cts.tcl``
-----------------------------------

- Clock gates more than 10 um from the centroid of their registers move onto
  it, when the registers span no more than 60 um and the enable has at least
  300 ps of setup. On the 1.0 placement that moves 100 of the 130 gates.
- The 179 free ``core_clk`` registers are split into 19 clusters (at most 40
  within 30 um, none below four, a synchronizer's stages together), each
  behind a BUFx12 root of its own, so that CTS treats them like gates.
- Each SRAM gets a BUFx12 beside its clock pins before CTS, as a sink of the
  same tree, in place of the 1.0 hookup onto a register leaf after CTS.
- CTS runs with its latency balancer off (``-no_insertion_delay``), and the
  flow balances the domains itself by measurement, with delay cells in front
  of the early gates and roots (see below).
- Scan chains are reordered by clock domain, latest domain first, and by leaf
  inside a domain.

Trials at the tree
------------------

Figures are from the tree-stage database with placement parasitics at SS,
mid-point latencies as sign-off measures them, over the 7,147 register clock
pins. On 1.0 the same stage read a mean of 347.7 ps and domain means from
340.3 to 387.8 ps, and the routed layout came out about 27 ps lower.

======= ================================================== =============== ============ ========= ============
trial   change                                             domain means    skew         mean      delay cells
======= ================================================== =============== ============ ========= ============
t1      roots, gates moved, SRAM buffers as sinks, leaves  303.9 to 387.9  98.8         345.5     36
        of 16 within 30 um, CTS balancer on
t2      CTS balancer off                                   281.8 to 357.7  82.6         308.9     0
t3      default leaf clustering                            281.8 to 350.4  76.5         308.7     0
t5      BUFx4 cells in front of each early domain, target  327.4 to 351.5  33.3         340.2     290
        the latest domain less 15 ps
t8      cells in front of shared tree buffers as well,     336.0 to 366.3  35.5         347.3     129
        target the latest less 5 ps
t11     BUFx2 cells per domain, target the latest less 10  329.8 to 353.7  37.0         339.3     370
        ps, setup repaired to 20 ps
======= ================================================== =============== ============ ========= ============

With the balancer on (t1) CTS put zero to four delay cells above the gates,
so the gate inputs ranged from 217 to 345 ps and the domains ended up further
apart than on 1.0. With it off (t2, t3) the tree reaches every gate, root and
SRAM buffer within about 10 ps (225 to 235 ps at SS), and the spread comes
from the subtrees alone: 10-register stage gates at 282 ps, the 206-register
``u_r0_gate`` (four levels, not moved because its enable has 85 ps) at 350 ps.
Balancing by measurement (t5) brings the domains within 24 ps. Cells shared
by a whole branch (t8) need less than half the cells, but a cell in front of
a shared buffer moved some domains by more than a step, and the spread grew
back to 30 ps. We keep cells per domain, and take BUFx2 for them (about 17
ps each at SS against 22 ps for BUFx4), since each switches at the clock rate.
At FF the t11 registers span 22.2 ps.

The SRAM clock pins land 11 to 19 ps before the register mean at FF and 20 to
34 ps before it at SS (t6), the early SRAM clock of the change.

Trials to global route
----------------------

``t6`` is t5 with the SRAM latencies measured at the macro pins, and ``t11``
is the flow as committed: BUFx2 cells, the latest domain less 10 ps, and
setup repaired to 20 ps at the tree and at global route (0 ps on 1.0). Hold
cells are counted by ``scripts/hold_cells.py`` on the global-route netlist,
against the 1.0 database at the same stage.

======================== ============ ============ ============
figure                   1.0          t6           t11
======================== ============ ============ ============
SS setup after the tree  -134.8 ps    -100.5 ps    -78.8 ps
SS setup TNS after tree  -14,603 ps   -3,989 ps    -5,177 ps
SS setup at global route +0.1 ps      -0.2 ps      +21.7 ps
FF hold at global route  +15.5 ps     +16.0 ps     +15.9 ps
hold cells, tree stage   3,394        2,075        2,051
hold cells, shift        60           87           101
hold cells, global route 467          566          529
hold cells in all        3,921        2,728        2,681
on SRAM paths            731          149          118
on scan paths            1,968        1,373        1,377
on ports                 510          570          507
register to register     712          636          679
scan hops between        not counted  767          767
domains
======================== ============ ============ ============

The early SRAM clock removes five sixths of the SRAM hold cells. The scan
reorder leaves 767 hops between domains of the 5,220 that the location order
had, and the scan cells fall by 30%. Register-to-register cells barely move:
most sit on the forward pipe, from ingress entry 1 into ``u_r0_gate`` (175 in
t11) and between stage gates 3 and 4 (119), pairs whose domains still differ
by up to 15 ps inside the 11 ps tolerance and the derate on the paths below
the gates. The ``in_data`` port cells did not go down, because their capture
registers see the same late-minus-early derate on a tree of the same latency.

With global-route estimates t11 is 1,240 hold cells below 1.0 but still 81
above the 2,600 that release 1.1 aims at, before the ECO round.

Routed
------

The t11 global-route database was then routed in detail with the flow's
stage scripts run directly at 6 threads (67.6 minutes, 0 violations, 352,192
um of wire), filled, and read by the functional ECO round after extraction::

  ECO func before SS: setup WNS 37.2 ps, TNS 0.0 ps, hold WNS 16.8 ps
  ECO func before TT: setup WNS 142.8 ps, TNS 0.0 ps, hold WNS 14.8 ps
  ECO func before FF: setup WNS 204.2 ps, TNS 0.0 ps, hold WNS 6.1 ps
  ECO func: worst setup at SS 37.2 ps, worst hold 6.1 ps

Setup at SS clears the ECO stage's 22 ps trigger by 15 ps (1.0 read 11.2
ps here), but hold at FF misses its 12 ps trigger. The 21 endpoints below it
are read-address pins of the corner-turn SRAMs (``raddr_in``, worst 6.1 ps
at bank 4), so those macros' clocks did not stay as early after routing as
the tree stage placed them. The round added 11 hold cells and 20 cells in
all. It was still routing at the end of the session, so nothing after it
(the shift round, sign-off) was read.

Power
-----

An OpenROAD estimate at TT on the global-route databases, with every input
at 20% activity rather than the workload's, puts the clock network at 7.40
mW on 1.0, 8.00 mW on t6 (BUFx4 cells) and 7.77 mW on t11 (BUFx2 cells). The
370 delay cells cost more than the 30 BUFx12 delay cells of 1.0 saved. The
block's sign-off power comes from the workload's activity on the routed
layout, which no trial reached, so the 5% target is open.

Trials for the release build
----------------------------

Three changes came from reading t11. Its hold cells were BUFx2, one or more
to an endpoint, because the platform bars the HB delay cells. Its 370
balancing cells ran at the clock rate in front of the gates. Its leaf
buffers were BUFx12 like the trunk, with a median of eight registers each.
Power figures below come from an OpenROAD session at TT that maps sign-off's
workload activity of 1.0 onto the trial netlist (each pin by name, the clock
tree by its gate's output, buffers by their driver). On 1.0's own final
layout and SPEF it gives sign-off's 97.01 mW exactly, and it reads 1.0's
tree and global-route databases 0.39 mW low and 0.73 mW high. The session is
a trial tool and not part of the flow.

``t12`` is t11 with hold repair restricted to the HB cells (``repair_hold``
in ``flow/be_setup.tcl``), 10 ps more hold margin at the SRAM inputs at
global route, and the balance tolerance and target offset at 8.5 ps. ``t13``
adds the leaf pass (BUFx4 or BUFx6f within 45 ps of slew at SS). The
tree-only trials ``v7`` to ``v13`` stop after the tree and were judged on its
database.

======================== ========= ========= ========= =========
figure                   1.0       t11       t12       t13
======================== ========= ========= ========= =========
hold cells, tree stage   3,394     2,051     1,589     1,700
hold cells, shift        60        101       73        61
hold cells, global route 467       529       493       493
hold cells in all        3,921     2,681     2,155     2,254
SS setup, global route   +0.1 ps   +21.7 ps  +21.0 ps  +20.4 ps
FF hold, global route    +15.5 ps  +15.9 ps  +15.8 ps  -3.8 ps
tree mean at SS          347.0 ps  339.3 ps  341.6 ps  346.6 ps
tree skew at SS          53.6 ps   37.0 ps   30.3 ps   41.0 ps
power at global route    97.74 mW  98.27 mW  98.09 mW  97.25 mW
======================== ========= ========= ========= =========

With the HB cells nearly every hold endpoint takes exactly one cell
(HB4xp67, 2,154 of 2,155 in t12), and the hold cells draw 0.19 mW against
0.42 mW. In t13 the leaf pass took the clock group from 4.30 to 3.44 mW, but
the leaf delay rose by a few ps, which the old balance answered with whole
BUFx2 steps, and the skew grew to 41.0 ps. t13 also ended global route with
one scan input (``scan_in[4]`` into ``u_forward.u_pivot_fma.carry_1[19]``)
3.8 ps short of hold after legalizing, where the repair had reached 16 ps,
so the stage now repeats its hold repair once when that happens.

The tree-only trials settled the balance:

======= ========================================================= ============ ======== ======= ==========
trial   change                                                    domain means skew     mean    power
======= ========================================================= ============ ======== ======= ==========
1.0     the 1.0 tree                                              319.0..362.5 53.6     347.0   96.62 mW
v7      t12 with the leaf pass                                    336.4..360.5 41.0     346.6   96.38 mW
v9      v7 with inner buffers sized too                           287.3..374.8 stopped          
v11     cells behind the gates, last pass sizes each domain's own 340.4..353.0 27.1     347.2   96.16 mW
        cell, target the latest less 8.5 ps
v13     v11, cells in front of gates with under 150 ps of enable, 335.8..352.0 31.8     343.1   96.14 mW
        target the latest less 12 ps
v12     v13 with BUFx3 leaves allowed                             330.9..345.9 34.6     337.2   96.07 mW
======= ========================================================= ============ ======== ======= ==========

Sizing the inner buffers too (v9) added 21 ps to the latest domain and was
stopped. Behind a gate, a cell switches only while the gate is open, and the
balancing cells fell from 0.52 to 0.22 mW. The last pass takes out the
overshoot of a BUFx2 in front of a heavily loaded gate (26 ps there against
17 ps elsewhere): swapping that cell to BUFx6f moved ``u_pivot_fma``'s gate 1
by 26.6 ps. The enable of a gate with its cells behind it loses their delay,
and read with the port budgets of the built tree ``u_egress.u_load_gate``
had 6.4 ps left in v11. v13 keeps the cells in front of the three gates
under 150 ps (``u_egress.u_load_gate`` 37.0 ps, ``u_forward.u_r0_gate`` 88.0
ps, ``u_ingress.gen_entry[1]`` 71.7 ps) and sets the target 12 ps below the
latest domain, which keeps the mean within 1.0's at 4.7 ps more skew. BUFx3
leaves (v12) saved only 0.08 mW, lowered the mean by 6 ps and raised the
skew to 34.6 ps, so they were not taken.

On 1.0 the tree-stage figures compare with sign-off's as 347.0 against 320.4
ps for the mean and 53.6 against 52.3 ps for the skew, and the tree-stage
power 96.62 mW against 97.01 mW. Read the same way, v13 (the release flow)
comes to about 316.5 ps of mean latency, 30.5 ps of skew and, with the hold
cells of t12, about 96.3 mW, short of the 96.1 mW goal.

Open
----

- The first full run of this flow (runs/build_1.1_first.rst) was routed
  and stopped in the ECO round's route. Its extracted clock lost the tree
  stage's balance, and hold at FF missed the ECO trigger on 11 chain hops.
- CB-6 and CB-9 of doc/design_review.rst stay open.
