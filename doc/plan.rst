Elara-ADI design plan
=====================

Elara-ADI solves the tridiagonal systems of one alternating-direction-implicit
sweep. It takes the coefficients (a, b, c, d) of a batch of lines, interleaved
point by point, solves each line by the Thomas algorithm in FP32, and sends the
solutions to the NoC router transposed, so that the next sweep reads whole lines
in order. The block is closed flat on ASAP7 with the metal stack trimmed to M1
to M7, at 800 MHz (``core_clk``), with an APB3 register port at 100 MHz
(``apb_clk``). Throughput is one point per cycle in a full stream.

This document is the specification. The port and register behaviour that a
testbench checks is in :doc:`interface`, and the review of this plan is in
:doc:`design_review`.

Data flow
---------

::

  in_* -> ingress -> forward elimination -> line buffer -> back-substitution -> corner turn -> egress -> out_*
                       (F1..F8 loop)        4 x 256x64       (B1..B4 loop)      8 x 128x64
                                    APB -> registers and crossings (pclk domain)

A batch holds B = ``BATCH_LINES`` lines of n = LINE_LEN points (1 to 32). Beats
arrive point by point with the lines interleaved: (line 0, point 0), (line 1,
point 0), ... (line B-1, point 0), (line 0, point 1), and so on, B n beats a
batch. The forward pipe computes c' and d' for each point and stores them in
one half of the line buffer. Once the batch is complete, the back-substitution
reads that half in reverse and produces x for every point. The corner turn
collects 32 lines into a tile and sends the tile column by column (transposed)
or row by row.

The batch schedule, the cycle-by-cycle derivation of the admission margin, and
the pipeline budgets are in :doc:`schedule`. The arithmetic, including the
reciprocal's algorithm and error bound, is in :doc:`arithmetic`.

Units
-----

======================== ============================ =================================================
unit                     module                       contents
======================== ============================ =================================================
ingress                  ``elara_ingress``            skid buffer at the west pins, port and admission counters
control                  ``elara_control``            run state, configuration capture, flush sequencing, counters
forward elimination      ``elara_forward``            F1 to F8, per-line state
FP32 arithmetic          ``elara_fp_fma``,            shared by both pipes
                         ``elara_fp_mul``,
                         ``elara_fp_recip``
line buffer              ``elara_line_buffer``,       two halves of 512 words (256 at B = 8), seed register sets
                         ``elara_sram_sp256x64``
back-substitution        ``elara_backsub``            B1 to B4, per-line state
corner turn              ``elara_corner_turn``,       eight banks, skewed addressing, read crossbar,
                         ``elara_sram_1r1w128x64``    prefetch FIFO
egress                   ``elara_egress``             output flops at the east pins
registers                ``elara_csr``                APB3 slave and registers, pclk domain
crossings                ``elara_sync``,              two-flop synchronizers
                         ``elara_reset_sync``
clock gate               ``elara_clock_gate``         kit ICG, test enable on ``scan_en``
======================== ============================ =================================================

Instance names are fixed, because the floorplan scripts find the macros by them:
``u_ingress``, ``u_control``, ``u_forward``, ``u_line_buffer``, ``u_backsub``,
``u_corner_turn``, ``u_egress``, ``u_csr``. The line-buffer macros are
``u_line_buffer/gen_macro[j].u_sram/u_macro`` with j = h M + k for half h and
macro k of M macros a half. The corner-turn banks are
``u_corner_turn/gen_bank[k].u_sram/u_macro`` for bank k = 0 to 7.

Sizing parameter
----------------

``BATCH_LINES`` may be 8 or 16, and other values are rejected at elaboration.
With B a divisor of 32 a batch never straddles two tiles, and each tile has
32 n cycles to drain 16 n beats. With any other B, the tile that holds line 31
is complete only at the end of the batch that holds it, at ceil(32 / B) B n
cycles, and the batch that holds line 64 needs the same storage at
floor(64 / B) B n cycles. For B = 13 and n = 32, tile 0 is complete at
3 x 13 x 32 = 1248 cycles and drains 512 beats, so it is free at about 1760,
while batch 4 (lines 52 to 64) needs it at 4 x 13 x 32 = 1664.

== ====================== ====================== ================== ==================
B  tile 0 complete (x n)  line 64 needed (x n)   margin, router     margin, router
                                                 every beat (x n)   every other (x n)
== ====================== ====================== ================== ==================
8  32                     64                     16                 0
9  36                     63                     11                 -5
10 40                     60                     4                  -12
11 33                     55                     6                  -10
12 36                     60                     8                  -8
13 39                     52                     -3                 -19
14 42                     56                     -2                 -18
15 45                     60                     -1                 -17
16 32                     64                     16                 0
== ====================== ====================== ================== ==================

A negative margin stalls the stream once a tile. From 9 to 12 the rate holds
only while the router takes every beat, so those values are refused too. At
B = 8 and 16 with the router taking every other beat, the margin is the depth
of the prefetch FIFO, because a tile is free once its last bank read is issued.

At B = 8 each line-buffer half is one ``fakeram_256x64``, and at B = 16 it is
two. The value is set from the cell count of the trial synthesis to come
nearest 50,000 placed cells, which gives B = 16 (``runs/batch_lines.rst``).

Clocks and resets
-----------------

``core_clk`` (port ``clk``) runs at 1.25 ns in ``func`` and 10 ns in ``shift``.
``apb_clk`` (port ``pclk``) runs at 10 ns and is asynchronous to ``core_clk``.
Every flop that needs a reset uses a synchronous one, taken from
``elara_reset_sync`` in its own domain (``rst`` from ``rst_n``, ``prst`` from
``presetn``). Every clock gate is enabled while its domain's reset is asserted.
``presetn`` has a second ``elara_reset_sync`` on ``core_clk``, and the core
reads ENABLE as 0 while it is up. The APB reset reaches ENABLE only through
``prst``, up to three ``pclk`` edges after ``presetn`` falls, so without this
copy a core reset of minimum length inside the APB reset would end first and
the core would start on the old ENABLE and SETUP.

What each reset does, and its minimum length, is in :doc:`interface`.

Crossings
---------

====================== ============ ========================================================
signal                 direction    scheme
====================== ============ ========================================================
CTRL.ENABLE            pclk to core level, ``elara_sync``
flush request          pclk to core level, ``elara_sync``, four-phase with the acknowledge
flush acknowledge      core to pclk level, ``elara_sync``
APB reset              port to core ``elara_reset_sync``, read as ENABLE low
SETUP fields           pclk to core held data, sampled only while stable (see below)
snapshot request       pclk to core toggle, ``elara_sync``
snapshot data          core to pclk held data, qualified by the acknowledge
snapshot acknowledge   core to pclk toggle, ``elara_sync``
stopped, tile states   core to pclk level, ``elara_sync``
core reset             core to pclk level, ``elara_sync``
====================== ============ ========================================================

The core samples SETUP only when it leaves the halted state, which needs its
synchronized ENABLE high. SETUP can change only by a write accepted while
ENABLE is 0 and the core reports stopped, or by an APB reset, which clears
ENABLE one ``pclk`` cycle before it returns SETUP to its default, while the
core already reads ENABLE as 0 from its copy of ``presetn``. In both cases
SETUP is stable for at least 10 ns before the core can see ENABLE high, and the
crossing is bounded by ``set_max_delay`` well inside that.

The flush handshake is four-phase. The core keeps admission closed from the
request until it sees the request fall, not only until it acknowledges, so a
FLUSH written on the ``pclk`` side before the acknowledge has crossed finds no
batch begun after the flush and can be merged. A FLUSH written after the
request has fallen but while the acknowledge is still up waits in a queue bit
and is raised once the acknowledge has fallen, because a request raised
earlier would be taken for the old one. The core's half of the handshake
resets with its copy of the APB reset, not with the core reset, and a
request pending in a core reset is acknowledged there. A core reset that
cleared an acknowledge already seen on the ``pclk`` side would have the core
acknowledge the same request again, and that second acknowledge would end a
later request before the core had carried it out.

Counters and error flags cross by a free-running snapshot handshake. The
``pclk`` side toggles a request, the core copies its counters and the flags
raised since the last snapshot into hold registers and toggles the acknowledge,
and the ``pclk`` side loads its copies when it sees the acknowledge. The loop
restarts by itself after either reset.

Scan and clock gating
---------------------

Every flop is scanned. ASAP7's SDFH flops have QN only, so the chains invert.
There are sixteen chains, fifteen on ``core_clk`` and one on ``apb_clk``. The
swap from DFFHQN to SDFH and the stitching are the flow's own odb scripts. The
scan ports stand in the RTL, with ``scan_out`` tied low until the flow stitches
the chains. ``scan_en`` drives the test enable of every clock gate, and the
SRAM wrappers block the macros' write enables while it is high.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with its long side west to east,
along the data flow. It is sized by ``flow/floorplan.tcl`` for 50% starting
utilization, where starting utilization is the standard-cell area of the
netlist after the scan swap plus the macro area, over the core area. The core
height is rounded to whole multiples of 2.16 um (8 rows and 45 M4 pitches), so
a macro flush with either core edge has its pins on the M4 tracks.

At ``BATCH_LINES`` = 16 the line buffer is four ``fakeram_256x64`` (16.72 by
42.0 um) and the corner turn eight ``fakeregfile_128x64`` (8.36 by 33.6 um),
5,056.1 um2 of macros in all.

========================= ===============================================================
share of width, from west contents
========================= ===============================================================
0 to 0.38                 ingress at the west pins, forward-elimination pipe, registers
                          against the north edge
0.38 to 0.62              line buffer as a 2 x 2 block: half 0 flush with the north core
                          edge, half 1 with the south, all R0 with pins west, and a
                          10.8 um channel between the columns; back-substitution west of
                          the pins and between the halves
0.64 to 0.95              corner turn: two rows of four banks against the north and
                          south edges, in pairs (MY, R0) whose pin edges face each other
                          across a shared channel of at least 6 um; read crossbar and
                          prefetch FIFO in the band between the rows
0.95 to 1                 egress at the east pins
========================= ===============================================================

At ``BATCH_LINES`` = 8 the line buffer is one macro a half, centred in the band
from 0.45 to 0.55, and the corner turn takes 0.55 to 0.95. Pin channels and
the channel between the line-buffer columns carry soft placement blockages,
so that the placer leaves their mouths to the routes.

Pins: ``in_*`` on the west edge, ``out_*`` on the east edge, ``apb_*``,
``pclk`` and ``presetn`` on the north edge above the forward pipe, and ``clk``,
``rst_n`` and the scan ports on the south edge, ``clk`` at about 0.35 of the
width, clear of the line-buffer macros.

Spare cells
-----------

The base layers carry spare groups, so that a later logic fix can be made in
the metal and via layers alone. A fix needs gates and flops near the
registers that it touches, so the rule is stated for every register: within
25 um of it (Manhattan distance from its centre to the centre of the farthest
cell of each group that is counted) there must be at least 30 spare gates and
4 spare flops of its own clock domain. Among the gates there must be four
inverters, four NAND2, four NOR2, two buffers, two AOI22 or OAI22, two AO22
(AO22 with an inverter serves as the 2:1 multiplexer that the library lacks),
two XOR2 or XNOR2 and two HB4xp67, the delay cell of the flow's hold repair.
``scripts/check_spares.py`` holds the design to this rule and to the plan.

Each group holds the whole mix, so one group in reach meets the rule. The
mix is the rule's 22 gates plus 8 of the kinds that the synthesized netlist
uses most beyond them (instances in the 1.1 netlist, every Vt together):

========= ===================== ===== ===============================
kind      master                cells reason
========= ===================== ===== ===============================
inv       INVx1_ASAP7_75t_R     4     rule
nand2     NAND2x1_ASAP7_75t_R   4     rule
nor2      NOR2x1_ASAP7_75t_R    4     rule
buf       BUFx2_ASAP7_75t_R     2     rule
aoi22     AOI22x1_ASAP7_75t_R   1     rule, with oai22
oai22     OAI22x1_ASAP7_75t_R   1     rule, with aoi22
ao22      AO22x1_ASAP7_75t_R    2     rule (multiplexer)
xor2      XOR2x2_ASAP7_75t_R    1     rule, with xnor2
xnor2     XNOR2x2_ASAP7_75t_R   1     rule, with xor2
hold      HB4xp67_ASAP7_75t_R   2     rule
ao21      AO21x1_ASAP7_75t_R    2     4,483 in the netlist
and2      AND2x2_ASAP7_75t_R    2     3,059
aoi21     AOI21x1_ASAP7_75t_R   2     1,949
oa21      OA21x2_ASAP7_75t_R    1     1,330
oai21     OAI21x1_ASAP7_75t_R   1     1,519
tiehi     TIEHIx1_ASAP7_75t_R   1     constant one for a change, output
                                      open
flop      SDFHx1_ASAP7_75t_L    4     rule, ``core_clk``
apbflop   SDFHx1_ASAP7_75t_L    4     rule, ``apb_clk``, only in groups
                                      in reach of its 127 registers
========= ===================== ===== ===============================

The spare flops are the design's own scan flop, so a fix can also put a new
flop on a chain. ``flow/spare_mix.txt`` holds the mix, and ``flow/spares.py``
places the groups after global placement, before the chains are stitched.

Every input of a spare, the flops' D, SI, SE and CLK included, is tied low by
a TIELOx1 that drives at most ten inputs and sits in the row of the cells that
it drives. Outputs are left unconnected. The spare flops are on no chain, and
the stitcher, the scan checks, the tree stage, the shift sessions' case
values and the ECO stage's scan-enable nets skip every cell whose name starts
with ``spare_``. The spares are FIRM from their creation, so no later
legalization moves them, and they get dont_touch, as do their tie nets, as
soon as their pins are connected (OpenDB refuses to connect a pin of a
dont_touch instance, ODB-0369).

The clock pins of the spare flops are tied off rather than made sinks of the
tree. A clocked spare costs about 1 uW (its 0.49 fF clock pin, its wire and
its internal power at 800 MHz), so the 184 spare flops would cost about
0.18 mW, nearly all of the 0.2 mW by which release 1.1 missed its power goal,
and they would add sinks that the tree must balance against a skew goal that
1.1 missed too. The cost falls on the change instead. A change that uses a
spare flop connects its CLK to the nearest leaf net of the flop's domain,
which adds about 0.5 fF of pin and a short wire to that net (about 1.3 ps/fF
on a BUFx4 leaf at SS), so the change is timed again with the new load and
its clock tree no longer equals the base layers' tree. A spare flop's domain
is therefore where it stands: the ``apbflop`` cells are in groups within 25 um
of the ``apb_clk`` registers, so an ``apb_clk`` leaf net is near them, and
they are otherwise the same cell as the ``core_clk`` spares.

A group is six rows tall, with one free site between cells for pin access.
``flow/spares.py`` packs each kind of group and prints its figures, and the
stage keeps 3 um of the reach for the moves of later legalization (registers
moved at most 1.7 um after the stage on the trial build):

=========================== =============== =================
figure                      plain group     ``apb_clk`` group
=========================== =============== =================
packed width x height       4.00 x 1.62 um  4.97 x 1.62 um
farthest cell from centre   2.67 um         3.16 um
registers served within     19.33 um        18.84 um
diamond of that radius      747 um2         710 um2
=========================== =============== =================

The stage legalizes the global placement and moves any register deeper than
12 um into a pin channel to that depth, because the groups stand outside the
channels and the macros (on the 1.1 placement four registers lay 16 to 28 um
deep). It counts each reset synchronizer's first stage at its second stage,
where the tree stage will move it. It then takes groups greedily, each time
the place that reaches the most registers not yet in reach, the ``apb_clk``
registers first and by groups with flops of that domain, and drops a group
that a later one leaves with no register of its own. The 19,000 um2 of core
outside the macros would take 26 groups if the diamonds tiled it exactly.
The macros, the channels and the core edges bring the cover to 43 groups on
the trial placement of the 1.2 flow, three of them with ``apb_clk`` flops:
1,910 cells (with 393 tie-low and 43 tie-high cells) and 210.9 um2, 2.8% of
the 1.1 cell area. The register farthest from its spares meets the rule at
21.9 um on the stitched placement.

``scripts/check_spares.py`` holds every spare to the plan: the mix of each
group, the rule for every register, the ties and open outputs, FIRM and
dont_touch, and the place (on a row site in the row's orientation, clear of
the macros with their 2.16 um halo, of every placement blockage and of the
other spares). CI runs it on the stitched placement against the spare
stage's own database, so a group removed or moved fails even where other
groups would still meet the rule, and ``make signoff`` runs it on the final
DEF against the stitched placement. The scan checks count the spare flops
and fail if a chain reaches one. The floorplan check judges utilization on
the function's cells, and the placement log gives the function's cells and
the spares apart.

Power grid
----------

M1 and M2 carry the rails. M5 straps run north to south and also cross the
macros' M4 supply pins, M6 straps run west to east, and M7 straps run north to
south and carry the block's supply pins, where the package feeds land. The
straps take at most 30% of the M6 and of the M7 tracks, because the ingress
fan-out, the macro pins and the crossbar need the rest. The static drop is
judged at the workload's power of the logic plus 3.5 mW for each 256x64 macro
and 2.5 mW for each 128x64 macro (34 mW of macros at ``BATCH_LINES`` = 16).

Clocking
--------

Each clock has one tree, with clock wires estimated on M5, LVT clock buffers,
and the registers on port paths within 30 ps of the mean arrival. Port delays
count from that mean arrival (see :doc:`constraints`).

On ``core_clk`` the tree's sinks are the 130 clock gates, 19 root buffers
for the free registers (no more than 40 registers within 30 um behind each,
a synchronizer's stages together) and one buffer beside the clock pins of
each SRAM. CTS builds the tree above them without its latency balancer and a
subtree under each. A leaf buffer is the smallest of BUFx4 and BUFx6f that
keeps its registers' clock pins within 45 ps of slew at SS. The domains are
then balanced by measurement at SS with BUFx2 delay cells, to within 8.5 ps
of the latest domain's mean less 12 ps. A gate's cells sit behind it when
its enable has 150 ps of setup, and in front of it otherwise, like those of
a root. Each SRAM buffer aims 25 ps before that target, so the macros are
clocked early on purpose, which takes hold cells off the SRAM inputs (an
estimate, because the macros have a typical-only view).

On the release 1.1 layout (``runs/release_1.1.rst``) sign-off read a
``core_clk`` skew of 43.7 ps at SS and a mean latency of 312.6 ps (1.0:
52.3 and 320.4 ps). On the repaired RTL's layout
(``runs/function_repair.rst``) it read a mean latency at the port registers
of 303.3 ps, and its version reports no skew. The clock insertion over all
``core_clk`` clock pins, early / late, is 243.2 / 347.4 ps at SS, 180.3 /
254.8 ps at TT and 145.5 / 205.1 ps at FF there. The functional hand-off
SDCs place the port delays against reference arrivals, late / early, of
324.7 / 282.0 ps at SS, 239.9 / 206.8 ps at TT and 190.9 / 166.4 ps at FF
(1.1: 335.8 / 289.5, 247.1 / 213.9 and 198.2 / 171.5 ps);
``views/README.rst`` lists both modes. A top balanced to 1.1's arrivals
would lose 5.1 to 11.1 ps of its port budgets, so it balances to these.

The skew at SS is budgeted before a build as twice the balance tolerance,
plus the largest spread inside one domain, plus twice the largest error of a
domain's mean in the reading that the tree is balanced on, taken against the
common offset of all domains. On the 1.1 build (``runs/estimates_1.1.rst``)
these are 2 x 8.5 ps, 20.0 ps (the median domain spreads 6.9 ps) and 2 x
11.6 ps, so the worst case is 60 ps and sign-off read 43.7 ps because the
extremes did not meet. The wire RC fitted to the extraction
(``flow/estimate_rc.tcl``) takes away the common offset of 31 ps but leaves
the per-domain error at 11.3 ps, so it does not shrink this budget. A skew
of 35 ps needs, for example, a tolerance of 4 ps, no domain wider than 13 ps
and a per-domain error of 3 ps, which is the 1.2 goal for the estimate.

Each pipeline stage of 1.25 ns has about 1.02 ns of logic at SS once the
35 ps of uncertainty, the clock-to-output of an LVT SDFH flop, its setup and
5% OCV are taken off. A stage that starts at a macro output has about 0.89 ns,
because the macros' typical-only view gives 218 ps of clock-to-output plus a
10% derate, and gains the early SRAM clock. A stage that ends at a macro
input loses it, about 25 ps at SS and 13 ps at FF. A gate's enable is
captured at the gate's own clock pin, which is earlier than its registers by
their subtree, so an enable path has about 100 ps less than a register
stage. The stage contents are in :doc:`schedule` and :doc:`arithmetic`.
