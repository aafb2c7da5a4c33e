First build of the release 1.1 flow
===================================

This is the first full run of the 1.1 clock tree flow (the shared tree, the
leaf pass, the delay cells behind the gates, hold repair with the HB cells and
the SRAM hold margin, :doc:`clock_tree_trials`). A fresh clone of ``b6def56``
with an empty build folder ran ``make final views views-check final-picture
floorplan-check scan-check layer-check slvt-check xcheck batch-lines`` from
13:22:23 at 8 threads. It stopped in the ECO stage, whose route was then
changed to run each attempt in a session of its own (below); with that
stage the build went on to sign-off and is release 1.1.

Stages
------

================================ ========= =====================================
stage                            time      notes
================================ ========= =====================================
platform to detailed placement   11.6 min
clock tree                       10.2 min  1,604 hold cells
shift                            1.5 min   85 hold cells
global route                     13.3 min  495 hold cells, then 5 more in the
                                           second round
detailed route                   53.3 min  0 violations, 351,529 um of wire
fill                             0.2 min
ECO, functional round            57 min    stopped, see below
================================ ========= =====================================

The tree stage kept the delay cells in front of the three gates whose enable
had less than 150 ps::

  delay cells in front of u_egress.u_load_gate.u_icg: enable slack 37.0 ps
  delay cells in front of u_forward.u_r0_gate.u_icg: enable slack 88.0 ps
  delay cells in front of u_ingress.gen_entry\[1\].u_entry_gate.u_icg: enable slack 71.7 ps
  delay cells behind 127 of 130 clock gates, least enable slack among them 169.0 ps
  balance sizing: 139 delay cells sized, 3 added

Global route repaired hold a second time, as the stage now does when
legalizing leaves it below the margin::

  global route before the second hold round FF: setup WNS 198.8 ps, TNS 0.0 ps, hold WNS 10.5 ps
  [INFO RSZ-0032] Inserted 5 hold buffers.
  global route after repair SS: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 32.2 ps
  global route after repair FF: setup WNS 198.8 ps, TNS 0.0 ps, hold WNS 15.8 ps

Figures against 1.0
-------------------

The 1.0 column is the release 1.0.1 build (the layout of 1.0). The ECO
reading is the ECO stage's own, on the extracted wires. Clock and power
figures of this build are trial estimates (:doc:`clock_tree_trials`): the
clock as the register clock pins' mid-point arrivals with the extracted
SPEF, the power as an OpenROAD session with the same SPEF and the 1.0
workload's activity mapped onto the netlist. They are not sign-off figures.

================================ ==================== ====================
figure                           1.0                  this build
================================ ==================== ====================
ECO reading, setup SS / TT / FF  +11.2 / +126.8 /     +41.0 / +149.5 /
                                 +188.0 ps            +207.5 ps
ECO reading, hold SS / TT / FF   +36.3 / +21.4 /      +17.3 / +13.2 /
                                 +11.0 ps             +2.6 ps
hold cells before the ECO        3,921                2,189
on SRAM inputs                   733 (final)          118
on scan paths                    1,970 (final)        1,349
on ports                         510 (final)          199
register to register             728 (final)          523
placed cells before the ECO      54,562               53,185
clock mean latency at SS         320.4 ps (sign-off)  312.2 ps (estimate)
clock skew at SS                 52.3 ps (sign-off)   44.8 ps (estimate)
power at TT on the workload      97.01 mW             96.30 mW (estimate)
================================ ==================== ====================

Setup clears the ECO stage's 22 ps trigger by 19 ps. Hold at FF misses its
12 ps trigger on 11 scan inputs, ten of them on line-buffer seed registers
and one on ``u_forward.gen_stage[3]``, so the round repaired, to its 13 ps
(18 endpoints)::

  [INFO RSZ-0046] Found 18 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   2.569 |   0.000 | u_line_buffer.gen_seed_half[1].gen_seed[2].seed_q[8]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 19 hold buffers.

The worst of them is a chain hop from ``u_forward.gen_state[3]`` into the
seed gate ``gen_seed[2]``. At FF the global-route estimate put its capture
clock 29.2 ps after its launch clock, and the extracted wires 36.6 ps, most
of it in the wire from the trunk net ``clkbuf_4_7__f_clk`` (43 fF) into the
seed gate's CLK pin (19.6 ps estimated, 29.3 ps extracted).

The routed clock also moved away from the tree stage's balance. The domain
means at SS were 335.8 to 352.0 ps on placement estimates and 296.5 to 329.5
ps on the extracted wires: the large domains (``u_backsub.u_fma`` gate 2,
the forward stage gates, ``u_pivot_fma``) came out early. The tree stage
balances with placement parasitics and M5 clock wires, which is why the
skew estimate (44.8 ps) is above the 35 ps goal while the tree stage read
31.8 ps. The power estimate is 0.2 mW above the 96.1 mW goal.

The ECO route stopped
---------------------

The round's incremental route met DRT-1231 in its third pass, on a flop
that kept its wire, and routed again as the stage provides::

  [ERROR DRT-1231] Pin u_forward.r0_tag\[4\]$_DFF_P_/SI does not have access point
  ECO func: DRT-1231 on u_forward.r0_tag[4]$_DFF_P_/SI, route again with _01051_ unrouted (attempt 2)
  [INFO DRT-0199]   Number of violations = 7355.
  ...
  [INFO DRT-0199]   Number of violations = 1652.
  ECO func detailed route DRC markers: 1652
  [ERROR FLW-0001] ECO func left 1652 router markers, see .../build/be/eco_func_routed.odb

The first attempt had started from 5,699 markers, 978 of them M1 spacing on
old wires, which the 1.0 rounds clear in the fourth pass. The second attempt
started from 7,355, with the M1 spacing count doubled to 1,956, and from its
fifth pass on each pass took no time and left 1,652 markers, 1,405 of them
on clock nets that kept their wires (``clknet_0_*`` below the gates). A
retry that destroyed the wires of every touched net (``2052bc2``) started
from the same 7,355 markers, so the half-routed nets of the stopped pass
were not the cause. That change was reverted.

The database that the round writes before routing (``eco_func_placed.odb``)
was then routed in a new OpenROAD session at 12 threads, with the wire of
``_01051_`` (the net of the DRT-1231 pin) destroyed and the stage's layers
and settings. It started from 5,703 markers, like the first attempt, and
reached 0 in its seventh pass (5,703, 1,814, 1,673, 15, 1, 1, 0) in 26
minutes. The stall therefore comes from the second ``detailed_route`` in the
same session, not from the layout. This route was a trial outside the
stage and its result was not carried on.

The ECO round in sessions of its own
-----------------------------------

From ``657085e`` on, the ECO stage routes every attempt in a new OpenROAD
session (``flow/be_eco_route.tcl``), from the database and the cell and
wire lists that ``flow/be_eco.tcl`` writes after its repair. The stage was
run again at 8 threads on this build's kept folder; no earlier stage ran,
since their inputs were unchanged. Its repair was the same as above (19
hold cells, 239 nets to route again). The first attempt stopped on the same
pin in its third pass, and the second, in a new session with ``_01051_``
unrouted, routed clean::

  ECO func: route attempt 1 in a new session
  [ERROR DRT-1231] Pin u_forward.r0_tag\[4\]$_DFF_P_/SI does not have access point
  ECO func: DRT-1231 on u_forward.r0_tag[4]$_DFF_P_/SI, route again with _01051_ unrouted (attempt 2)
  ECO func: route attempt 2 in a new session
  [INFO DRT-0199]   Number of violations = 5703.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  ECO func: 240 touched nets routed, 482 other nets whose wires changed
  ECO func after SS: setup WNS 40.0 ps, TNS 0.0 ps, hold WNS 26.5 ps
  ECO func after TT: setup WNS 149.2 ps, TNS 0.0 ps, hold WNS 20.6 ps
  ECO func after FF: setup WNS 207.3 ps, TNS 0.0 ps, hold WNS 13.0 ps
  ECO func: routed and written in attempt 2

The functional round took 68 minutes (17:39 to 18:47), and the shift round
found hold at +13.0 ps at FF and copied its input. The final files, views and
project checks followed in the same folder, and this layout is release 1.1
(:doc:`release_1.1`).

Next
----

- Balance the domains on routed parasitics. The global-route estimate does
  not serve: on this build it put the domain means at 343.9 to 369.6 ps at
  SS, with the seed domains among the early ones, where the extracted wires
  put them among the late ones.
  Against the tree stage's estimate, routing lowered the domain means by 15
  to 41 ps (27 ps on average, over the 14 domains listed in both readings),
  so the balance is lost by up to 26 ps.
- The chain hops into the seed domains, where the gate's input wire reads
  10 ps more at FF when extracted. A build with 15 ps more hold margin at
  the hops between domains is :doc:`build_1.1_hop_margin`.
