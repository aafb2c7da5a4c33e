Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below names the failing case, the fix taken into the plan, and
the test or run that covers it. A row stays open until that test or run exists
and passes. Every row's test or run passes on the current design. DR-11 was
judged by the whole sign-off run on the routed layout (runs/signoff_second.rst):
``ir`` read 0.92% at the workload's power plus the macros, and the ``out_ready``
budget and the port checks passed, while ``slack`` still misses hold at one
scan input, which none of DR-11's points concerns.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Back-substitution seeds x(l, n-1) in one per-line register set were
       overwritten by the next batch. At LINE_LEN = 1 in a full stream batch
       k+1's seeds land before batch k sends them, and under router
       back-pressure with both tiles full the same happens at any n. The
       admission rule also let batch k+2 in against a back-substitution that
       had not started.
     - high
     - Two seed register sets, one per line-buffer half. Batch k+2 is
       admitted only once the back-substitution of batch k has started and has
       fewer than L reads left. Wrapper assertions check that no macro is read
       and written in one cycle and that no word or seed is overwritten before
       it is read.
     - bench runs ``lengths`` (LINE_LEN 1, 2, 32 in a full stream) and
       ``backpressure`` (router held until both tiles are full), exact against
       the model, with the assertions active in every run
   * - DR-2
     - A stale idle flag opened the SETUP guard. ENABLE written 0 while a first
       beat is admitted, the ``pclk`` copy still idle, a LINE_LEN write
       accepted, and the next ENABLE rise loads n = 16 in the middle of a
       32-point batch. The same after an APB reset alone.
     - high
     - The core reports STOPPED (own synchronized ENABLE 0, no batch held,
       corner turn and egress empty). Its ``pclk`` copy resets to 0. SETUP
       writes need ENABLE 0 and STOPPED. The core loads SETUP only when it
       leaves the halted state.
     - bench runs ``csr`` and ``resets``
   * - DR-3
     - The synchronous reset never reached flops behind a closed clock gate,
       so CTRL kept ENABLE = 1 through an APB reset with an idle bus, and
       control flops stayed unknown after reset in a four-state simulation.
     - high
     - Every clock gate is enabled while its domain's reset is asserted, and
       the minimum reset lengths count that gated edge.
     - four-state Icarus simulation ``make xcheck``; bench run
       ``resets_together``
   * - DR-4
     - A NaN or infinity passed from batch to batch, because forcing a = 0 at
       point 0 still forms 0 x NaN.
     - high
     - At point 0 the pipe selects m = b and e = d, and at the last point
       c' = +0, with no product formed and no flag raised by the selection.
     - bench run ``special``
   * - DR-5
     - TRANSPOSE shared CTRL with ENABLE, so a CTRL write that clears ENABLE
       was refused while running.
     - medium
     - CTRL holds ENABLE and a self-clearing FLUSH and is writable at any
       time. SETUP holds LINE_LEN and TRANSPOSE under the guard of DR-2.
     - bench run ``csr``
   * - DR-6
     - Row order at odd LINE_LEN padded each row, so a tile took
       32 ceil(n/2) beats and the rate fell below one point per cycle at a
       half-rate router.
     - medium
     - Row order is packed two to a beat across row ends. For odd n the pair
       x(r, n-1), x(r+1, 0) is in banks (r+n-1) mod 8 and (r+1) mod 8, which
       always differ. Every tile drains in 16 n beats.
     - bench run ``lengths`` (row order at n = 1, 3 and 31, router ready every
       cycle and every other cycle)
   * - DR-7
     - Sending the B seeds first needed them before the corner turn had
       granted room, and delaying the reads made batch k's last write-back
       collide with batch k+1's seed.
     - medium
     - Seeds are sent only after the start. Reads are timed so that the first
       result follows the last seed. Point-0 results are not written back.
     - bench runs ``workload`` and ``lengths`` at n = 2 and 32; corner-turn
       assertion that no result arrives outside a granted batch
   * - DR-8
     - BATCH_LINES from 9 to 15 had no defined tile behaviour, and the
       floorplan held only B = 8.
     - medium
     - The second review (case 2) showed that 9 to 15 cannot hold the rate at
       all, so BATCH_LINES is 8 or 16 and other values are refused at
       elaboration. The floorplan script finds the macros by query.
     - ``scripts/batch_lines.py`` (workload at B = 8 and 16, exact, one point
       per cycle; B = 12 refused)
   * - DR-9
     - The per-stage budget used optimistic flop figures.
     - low
     - Budget restated from the kit's figures (LVT SDFHx1, 5% OCV), flops LVT,
       macro-fed stages budgeted at 0.89 ns.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
       (``runs/trial16_place.rst``)
   * - DR-10
     - The stated core gave 54.8% utilization with the plan's own area
       estimate, and the area base of starting utilization was undefined.
     - low
     - Starting utilization is the cell area after the scan swap plus the
       macros, over the core.
     - ``scripts/check_floorplan.py`` in CI
   * - DR-11
     - The 27 mW IR figure was the macros alone, ``clk`` landed against a
       line-buffer macro, and the ``out_ready`` path needed the enable gate as
       well as a buffer.
     - low
     - IR drop judged at the logic's workload power plus the macros, ``clk``
       at about 0.35 of the south edge, ``out_ready`` budget restated.
     - sign-off ``ir`` (0.92%) and ``sdc`` and ``clocks`` on the routed
       layout (runs/signoff_second.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - STOPPED ignored the corner turn. With a full tile waiting behind a
       stalled router, software could clear ENABLE, write LINE_LEN = 16 and
       re-enable, and the waiting tile drained as 256 beats instead of 512.
     - high
     - STOPPED also needs both tile stores, the prefetch FIFO and the egress
       flops empty. A partial tile must be flushed first.
     - bench run ``review``
   * - 2
     - Two tiles cannot hold one point per cycle at B = 13, 14 or 15, and from
       9 to 12 only while the router takes every beat.
     - high
     - BATCH_LINES is 8 or 16, refused otherwise at elaboration.
     - ``scripts/batch_lines.py``
   * - 3
     - Beats of the next batch accepted into the skid buffer before a stop
       were taken as lines 0 and 1 of the next job.
     - high
     - A batch has begun when the port accepts its first beat, and is always
       completed. While ENABLE is 0 or a flush is pending, ``in_ready`` is low
       between batches.
     - bench run ``review``
   * - 4
     - The output of a flushed partial tile was not defined, and FLUSH could
       release half-written rows.
     - medium
     - FLUSH acts after every begun batch is written, sends a full-length tile
       with unwritten rows as +0, restarts at row 0 of the next tile, and does
       nothing on an empty tile.
     - bench runs ``csr`` and ``review``
   * - 5
     - After an APB reset, an early ENABLE = 1 left the core running with the
       old SETUP, or waiting for a stopped state that never came.
     - medium
     - After an APB reset, a write of ENABLE = 1 completes with PSLVERR until
       the ``pclk`` copy of STOPPED has been 1. Any other early re-enable
       resumes with the unchanged SETUP.
     - bench run ``review``
   * - 6
     - Overlapping resets let the core sample SETUP while an APB reset was
       changing it.
     - medium
     - An APB reset clears ENABLE one ``pclk`` edge before it resets SETUP,
       and the minimum APB reset length includes that edge.
     - bench run ``resets_together``

Review of the release 1.1 clock change
--------------------------------------

The clock change planned for release 1.1 (free registers behind roots of
their own, gates moved beside their registers, SRAM clocks joined to the
shared tree and clocked early on purpose, scan chains ordered by clock
domain) was reviewed before any tree was built, by a reader who had no part
in it, against this plan, the constraints, the flow and the 1.0 layout. The
fix column gives what the change took from each finding. The trials that
followed (runs/clock_tree_trials.rst) turned CTS's own latency balancer off
and balance the domains by measurement instead, with delay cells in front of
the early gates. That step came after this review and was reviewed with the
later changes (below).

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - An early SRAM clock tapped higher up the tree loads nets that also
       clock gates and root buffers. On 1.0, feeding a macro one level higher
       pushed other registers 80 ps off the mean, and the tap broke the
       plan's rule of macro clock pins at leaf depth.
     - high
     - The SRAM clock buffers are placed before CTS as sinks of the one
       shared tree, so CTS sizes the tree for them. The plan's rule becomes
       SRAM clock buffers at gate depth, with their offset from the register
       mean reported at SS and FF.
     - tree stage: ``report_macro_clocks`` at SS and FF and every domain mean
   * - CR-2
     - The block's clock arrivals move, so a top balanced to 1.0's figures
       (``core_clk`` 343.4 / 297.5 ps late and early at SS in the hand-off SDC)
       loses the change from its port budgets while the block still passes.
     - high
     - Treated as an interface change. The 1.1 views, doc/plan.rst,
       doc/integration.rst and views/README.rst give the new insertion
       figures at each corner and the reference arrivals of the hand-off SDCs.
     - release 1.1 record, ``make views-check``
   * - CR-3
     - The worst setup path of the flow's own SS timing starts at
       ``out_ready`` and ends at the ungated ``u_corner_turn.u_fifo.read_select``
       registers (29.3 ps). A port path gets no credit from a shared trunk,
       and if the new root of those registers comes out early the path drops
       below the ECO stage's 22 ps trigger.
     - high
     - Port registers are measured against the mean at the tree and at global
       route, and the setup forecast for free-to-gated paths is not applied to
       port paths.
     - tree and global route: ``report_port_registers`` at SS, TT and FF, and
       ``out_ready`` setup at SS after repair
   * - CR-4
     - ``-macro_clustering_max_diameter`` acts only on a macro tree, which
       the change no longer builds. On 1.0 stage gates 1 and 2 were 1.8 um
       apart and still on different leaves, split by the four-gate cluster
       limit.
     - medium
     - The option is dropped. Partner gates are judged by their FF hold and
       their common clock path at the tree.
     - tree stage: FF hold from ``gen_stage[1]`` to ``gen_stage[2]`` (12.4 ps on 1.0)
   * - CR-5
     - 109 of the 130 gate enables have less than 650 ps of setup at SS, the
       lowest ``u_egress.u_load_gate`` (63.4 ps), ``u_ingress.gen_entry[1]``
       (71.9 ps) and ``u_r0_gate`` (85.4 ps).
     - medium
     - A gate moves only with at least 300 ps of enable setup, registers
       spanning no more than 60 um and more than 10 um to their centroid. The
       enable slack of every moved gate is reported before and after
       legalizing.
     - tree stage log
   * - CR-6
     - A moved gate stretches its ``scan_en`` wire, which ``repair_design``
       does not repair while ``scan_en`` is constant, and a gate moved onto a
       wide domain keeps its wide subtree.
     - medium
     - Gates move before the port buffers and the ``scan_en`` buffer tree are
       built, and a gate whose registers span more than 60 um stays.
     - tree stage: ``report_net scan_en`` and ``check_placement``
   * - CR-7
     - Clustering the free registers can leave a root with one register,
       split a synchronizer's two stages, take ``pclk`` flops, or run before
       the reset first stages move.
     - medium
     - Only the registers on the ``clk`` net are clustered, after the reset
       first-stage moves. A cluster below four registers joins its nearest
       neighbour, and a synchronizer's first stage joins its second stage's
       cluster. The roots are plain netlist buffers, not CTS buffers.
     - tree stage: the CTS sink count of every root net and the delay-cell count
   * - CR-8
     - The SRAM input hold that an early clock is meant to fix binds at FF,
       where 25 ps at SS is only about 13 ps. The 20 SRAM clock pins are not
       in sign-off's slew item, and the macros' clock-to-output is the same at
       every corner.
     - medium
     - The offset is reported at SS and FF, and the SRAM paths' setup and
       hold are read at SS and FF in both modes.
     - tree and global route: ``report_macro_clocks``, SRAM path slack
   * - CR-9
     - Ordering chains by domain cuts the domain hops from 1,329 to 526 in
       the reviewer's model of 1.0, adds about 2.2 mm of chain wire, and each
       remaining hop into a later domain still needs hold cells.
     - low
     - Domains in a chain are ordered by mean clock arrival, latest first,
       so that a domain hop launches late and captures early. The chain ends
       and lengths stay as they are.
     - tree stage: scan order log; global route: ``scripts/hold_cells.py``

Review of the balancing, leaf and hold change
---------------------------------------------

The next change to the tree stage (balancing by measurement, leaf clock
buffers sized to their registers, delay cells behind the gates, a last pass
that sizes each domain's own cell, hold repair with the HB delay cells, and
10 ps more hold margin at the SRAM inputs at global route) was reviewed by a
reader who had no part in it, against this plan, the earlier review and the
stage before and after the change. The reviewer read the change and the
public OpenROAD and OpenSTA sources and ran nothing. The release build came
after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CB-1
     - A pin's clock uncertainty replaces the clock's in OpenSTA, so a hold
       value alone on the SRAM clock pins leaves their setup checks with no
       uncertainty in the global-route session.
     - blocker
     - The proc sets the SDC's setup value on the same pins as well.
       Checked in a global-route session: the SRAM address setup path shows
       35 ps of uncertainty after the call.
     - global-route log: ``SRAM hold`` line
   * - CB-2
     - A cell behind a gate leaves the gate's own CLK early, and takes its
       delay out of the enable's setup. ``u_egress.u_load_gate`` is fed from
       ``out_ready`` with a fixed budget.
     - blocker
     - A gate takes its cells behind it only with at least 150 ps of enable
       setup, read with the port budgets of the built tree. On a tree-only
       trial that read 6.4 ps for ``u_egress.u_load_gate`` with its cells
       behind, and the rule keeps that gate, ``u_r0_gate`` and both ingress
       entries in front.
     - tree stage log: each gate kept in front with its slack
   * - CB-3
     - Behind a gate, the BUFx2 drives the top of the subtree, and its saving
       is only its own switching while the gate is closed.
     - should fix
     - Measured: on the tree-only trials the balancing cells fell from 0.52
       to 0.22 mW with the workload's activity. Their slew is covered by
       sign-off's clock slew and the flow's electrical report.
     - trials record; sign-off ``clocks``
   * - CB-4
     - Leaf buffers sized by slew alone differ from their neighbours, and
       that spread inside a domain is not balanced.
     - should fix
     - Measured as register skew over all register clock pins at the tree
       (27.1 ps at SS on the tree-only trial, 30.3 ps before the leaf pass
       with the older balance) and by the hold-cell count at global route.
     - trials record; sign-off skew
   * - CB-5
     - A cell added by the sizing pass is measured before its nets have
       parasitics.
     - should fix
     - The pass estimates parasitics after adding a cell.
     - ``flow/be_cts.tcl``
   * - CB-6
     - In a domain with several cells the pass sizes the one nearest the
       driver, which carries a light load, and never takes a cell out.
     - should fix
     - Not changed. On the tree-only trial the pass sized 144 cells and left
       the register domains within 340.4 to 353.0 ps at SS.
     - open
   * - CB-7
     - Stale arrivals, two pin sets, names with brackets, empty results, the
       dont_use state after hold repair, stale comments.
     - should fix
     - The pass reads its starting error from the same pin set as its
       candidates, and the arrivals are brought up to date by a pin query
       before each reading. The leaf pass stops when it finds no leaf.
       Bracketed names resolved on every trial (the pin counts matched).
       The dont_use state is set back to the flow's own list.
     - tree stage log
   * - CB-8
     - The platform bars the xp67 cells, an HB cell can take several loads
       and half a wire, and no repair_design follows hold repair.
     - should fix
     - Checked at global route on a trial: no slew, capacitance or fanout
       violation with 2,254 HB cells, and setup at SS 20.4 ps after hold
       repair. Detailed routing of the release build shows their
       routability.
     - release build: route violations, electrical report
   * - CB-9
     - The 10 ps SRAM margin covers a loss from global route to extraction
       whose cause is unknown.
     - should fix
     - Open. The release build's SRAM input slack is read from the global
       route estimate and after extraction.
     - release record
   * - CB-10
     - The plan's clocking section still describes 1.0.
     - should fix
     - The plan gives the 1.1 tree, the leaf rule, the balance rule and the
       early SRAM clock.
     - doc/plan.rst
   * - CB-11
     - A delay cell on a domain's own branch gets no common-path credit,
       about 0.9 ps a cell each side at 5% OCV.
     - note
     - Counted in the sign-off slack.
     - sign-off timing

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (spare cells in the base layers, estimates that
track the extracted wires) was read by one reader against the requirements
and the release 1.1 block, and changed as stated before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-8
     - A dont_touch spare flop survives no stage: the stitcher rewires every
       SDFH (SI, QN), the tree stage disconnects every SDFH clock pin on
       ``clk`` for its free-root clusters, and OpenDB refuses both on a
       dont_touch instance (ODB-0369, ODB-0370). A tied-off clock also
       breaks the stitcher's clock-driver lookup, and spares made after the
       tree are not in the stitched placement that CI checks.
     - blocker
     - Spares are made after global placement, before stitching. Every
       stage that collects flops by type skips ``spare_*``, dont_touch is set
       once their pins are connected, and their clocks are tied off.
     - CI spare check on the stitched placement, ``make signoff`` spare
       check on the final DEF, release build log
   * - RR-9
     - The estimate-error goal could be met by a margin, and an endpoint
       lifted above 25 ps leaves the measured set.
     - high
     - The error is read with the SDC alone over a fixed endpoint list from
       the 1.1 comparison. Margins are policy, reported apart, and their
       cells count in the hold-cell goal.
     - comparison figures for 1.1 and 1.2 in the release record
   * - RR-10
     - The clock comparison targeted the global-route estimate, which the
       tree's balancer never reads, and 5 ps of per-domain error on top of
       1.1's 31.8 ps at the tree exceeds 35 ps.
     - high
     - The comparison covers the tree stage's reading, with per-domain
       agreement of 3 ps. doc/plan.rst budgets the skew, and cells of a
       rebalance on routed wires count as ECO repair.
     - skew budget in doc/plan.rst, sign-off skew, the ECO stage's copy lines
   * - RR-11
     - dont_touch does not stop legalization, and a distance rule measured
       to a group's nearest cell passes a group whose flops moved away.
     - high
     - Spares are FIRM from creation, distance is counted to the farthest
       cell of each group, and the check also runs on the final DEF.
     - tests/spares/run.sh (flops moved out of reach), spare check on the
       final DEF
   * - RR-12
     - A mix with a 2:1 multiplexer can never pass a check by kind, and one
       small group cannot hold a change of a few dozen gates.
     - medium
     - Kinds by ASAP7 master, AO22 with an inverter as the multiplexer, the
       hold delay cell added, and the rule stated for what a change needs
       within 25 um of every register, with count and area derived.
     - spare check's distance and count figures, derivation in doc/plan.rst

Review of the spare stage and check
-----------------------------------

The spare stage, its check and the skip-by-name edits were read by a reader
who had no part in them, with the trial placement of the 1.2 flow and the
first 1.2 build up to the shift stage. The reader also confirmed, by running
the check on each stage's database, that the spares came through detailed
placement, the tree and both hold repairs unchanged, and that no register
moved more than 1.67 um after the spare stage.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The check on the stitched placement passed with a group deleted (19 of
       the 44 groups each had no register of their own) and with a group's
       flops moved 35 um away.
     - high
     - CI checks the stitched placement against the spare stage's own
       database as reference, so any spare missing, added or moved fails.
     - tests/spares/run.sh, redundant-group cases with and without reference
   * - SR-2
     - A group moved onto an SRAM macro or into a pin channel passed.
     - medium
     - Every spare must lie on a row site with the row's orientation,
       outside the macros with their halo and outside every blockage, and
       overlap no other spare.
     - tests/spares/run.sh, group on a macro, group in a blockage
   * - SR-3
     - The flow's placed-cell count, the Vt shares and the floorplan check's
       utilization counted the 1,910 spare cells as function cells.
     - medium
     - The placement stage and the floorplan check give function and spares
       apart, and the README gives both.
     - placement log, ``make ci-flow``
   * - SR-4
     - With tied-off clocks the ``apb_clk`` spare flops do not differ from
       the ``core_clk`` ones, and a metal-only change that uses a spare flop
       changes the clock tree, which sign-off's frozen check compares. The
       spare clock pin is 0.49 fF, not about 1 fF.
     - medium
     - doc/plan.rst states that a spare flop's domain is the nearby leaf net
       that a change connects it to, and the cost of that change to the
       tree and its check.
     - doc/plan.rst
   * - SR-5
     - Candidate places were centred by the plain group's width, so the
       larger ``apb_clk`` groups' reach was overestimated by up to 0.46 um.
     - low
     - Each candidate is centred by its own group kind.
     - spare stage log against the check's measured reach
   * - SR-6
     - The tree stage moves each reset synchronizer's first stage onto its
       second stage, so a group chosen for the old position served nothing.
     - low
     - The spare stage makes the same move before choosing groups.
     - spare stage log
   * - SR-7
     - The plan's group widths, reach and netlist counts differed from the
       stage and the netlist.
     - low
     - The stage prints the figures that the plan derives from, and the plan
       takes them from the release build's log.
     - doc/plan.rst against the 3_2_spares log
   * - SR-8
     - The scan checks skipped the spare flops without saying so.
     - low
     - Both print the spare flops, on no chain, and fail if a chain reaches
       one.
     - scan check tests
   * - SR-9
     - The set holds no constant-one source, so a change that must hold a pin
       high spends an inverter.
     - low
     - One TIEHIx1 a group.
     - spare check by kind

Review of the estimate change
-----------------------------

The comparison scripts, the wire RC fitted to the 1.1 extraction and a flow
that read it in every back-end stage (with 32 ps of setup margin at global
route) were read by a reader who had no part in them, with the readings of
the 1.1 build and of the first 1.2 build and the tree-and-global-route trial
of ``runs/estimates_1.2_first.rst``. The flow change was withdrawn
(``8e93f56``): the back-end stages read the platform's wire RC again, and
the scripts and ``flow/estimate_rc.tcl`` stay as the first attempt at the
estimate goals.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The 32 ps setup margin at global route hides a bias of the fitted
       estimate: on the first 1.2 build the fitted reading gives 48.1 ps of
       setup against 28.7 ps extracted, so the trial's 32.4 ps predicts 13 to
       21 ps after extraction, under the ECO stage's 22 ps trigger.
     - blocker
     - Flow change withdrawn, margin back to 20 ps. A second attempt takes
       the bias out of the estimate rather than into a margin.
     - a build of the next estimate with both ECO rounds copying their input
   * - ER-2
     - The trial inserted 1,792 + 36 + 825 = 2,653 hold cells, against 2,250
       on the platform's values, because the hold margins were sized for the
       platform estimate's optimism.
     - blocker
     - Withdrawn. With a better estimate the margins are set again as
       policy, each with the cells that it adds.
     - hold cells by class on that build
   * - ER-3
     - One length ratio (0.851) for every net: extracted over estimated
       capacitance is 0.63 on nets under 4 um and 1.07 to 1.14 on nets over
       16 um, on both builds, so long nets read fast and short hold paths
       slow.
     - high
     - Fit by guide-length bin, with a per-pin term for short nets.
     - the comparison's length table within 5% in every bin
   * - ER-4
     - The hold goal (5 ps over the list) is missed and was never measured on
       a layout routed with the change: 13.2 ps on 1.1, 8.9 ps on the first
       1.2 build.
     - high
     - Open, listed in the README.
     - ``make estimate-compare`` on a build of the next estimate
   * - ER-5
     - The domain goal (3 ps) is missed: -6.6 to +8.8 ps on the first 1.2
       build. One clock capacitance fits the register mean, not the spread,
       which comes from leaf wires that the router chains on M2 and M3.
     - high
     - Open. Route leaf and gate clock nets on the layers that the estimate
       assumes, or balance again on the routed clock in the ECO rounds.
     - per-domain offsets of that build
   * - ER-6
     - The trial's tree reads a register mean of 319.9 ps at SS on the
       calibrated estimate, above 1.1's 312.6 ps.
     - high
     - Withdrawn with the flow change. A tree on a calibrated estimate sets
       its balance target from the latency goal.
     - sign-off mean latency
   * - ER-7
     - The skew budget (60 ps worst case) has no path to 35 ps in this
       change.
     - medium
     - Open. A finer balance step and ER-5.
     - sign-off skew
   * - ER-8
     - ``compare_estimates.py`` exits 0 when a goal is missed.
     - medium
     - Open: a goal option that fails on a miss, with unit cases.
     - tests/estimates/run.sh
   * - ER-9
     - With the fitted RC sourced by every back-end session, a reading run
       by hand would label fitted values as the platform's.
     - low
     - Gone with the withdrawn flow change.
     - .
   * - ER-10
     - The tree stage's comment on the setup margin named 20 ps at global
       route after it became 32.
     - low
     - Gone with the withdrawn flow change.
     - .

Review of the flush and reset repair
------------------------------------

Two faults of the released RTL, FR-1 and FR-2, were repaired in
``elara_csr``, ``elara_control`` and the top. The repair was then read by a
reader who had no part in it, with :doc:`interface`, the RTL and the
Resets and Crossings parts of :doc:`plan`. The reader worked both resets at
every offset from -60 to +60 ns in 0.5 ns steps at five ``pclk`` phases
(4,820 runs) and a second FLUSH against the timing of a core reset (976
runs), and found FR-3 to FR-5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - One batch in tile store 0, CTRL written 0x3, the next batch offered
       from six ``clk`` cycles later and accepted once the flush is carried
       out, then CTRL written 0x3 again 3 ``pclk`` cycles after the first.
       The acknowledge had priority over the write, so the second request
       was dropped, FLUSH_BUSY fell and the tile never left.
     - blocker
     - A request written while the request is up is merged, and the core
       keeps admission closed until it sees the request fall. One written
       while the acknowledge returns is held and raised after it.
       FLUSH_BUSY is the request or the held request.
     - ``races`` (second FLUSH at 2 to 9 edges), ``tests/unit_csr``
   * - FR-2
     - Both resets at their minimum lengths together, or ``presetn`` up to
       28 ns ahead, from a running job or from power-up with ENABLE at 1:
       the core left its reset before the APB reset had cleared ENABLE on
       ``pclk`` and ran a batch on the old ENABLE and SETUP.
     - blocker
     - A second ``elara_reset_sync`` of ``presetn`` on ``core_clk``; the
       core reads ENABLE as 0 while it is up.
     - ``resets_together`` (power-up and in-job cases), ``tests/xcheck``
   * - FR-3
     - A core reset starting 6.5 to 14 ns after a FLUSH access cleared
       ``flush_ack`` after ``pclk`` had seen it. The core acknowledged the
       same request again after the reset, and that acknowledge ended a
       FLUSH written 3 or 4 ``pclk`` cycles after the first before the core
       had carried it out (120 of 976 cases).
     - blocker
     - The flush synchronizer and ``flush_ack`` reset with the core's copy
       of the APB reset, and a request pending in a core reset is
       acknowledged there. The sweep then loses no batch begun before the
       second write.
     - ``races`` (second FLUSH with a core reset across the acknowledge)
   * - FR-4
     - A FLUSH written one or two ``pclk`` cycles after FLUSH_BUSY fell is
       held with FLUSH_BUSY at 1 while ``in_ready`` stays high, and a batch
       began 8.9 ns after the access. The revised text said that admission
       is closed while FLUSH_BUSY is 1.
     - medium
     - :doc:`interface` states admission from the request reaching the
       core, and the longer bound for a held request (two ``pclk`` and four
       ``clk`` cycles).
     - ``races`` (a batch begun after the second write is accepted either
       way)
   * - FR-5
     - From power-up with ENABLE at 1 and LINE_LEN 48, ``rst_n`` released
       at 10 ns and ``presetn`` low only from 50 ns: a batch began at
       19.4 ns on a LINE_LEN that SETUP never accepts. No logic on the core
       side can tell power-up register values from written ones.
     - medium
     - :doc:`interface` and :doc:`integration` require ``presetn`` to be
       low before ``rst_n`` rises at power-up.
     - none: a rule for the chip's reset sequence
   * - FR-6
     - Admission stays closed from a request until the core sees it fall,
       about three ``pclk`` and four ``clk`` cycles (35 ns) after the flush
       is carried out, so back-to-back FLUSH writes can hold the input.
     - low
     - None. A flush closes a partial tile, which a job needs at most once
       a tile.
     - .
