Elara-ADI run records
=====================

These records cover the flat ``elara_adi`` block on the ASAP7 platform trimmed
to M1 to M7, at ``BATCH_LINES`` = 8 for the first three trials and 16 from
trial 4 on (:doc:`batch_lines`). Synthesis runs in ORFS (``make synth``)
and the floorplan, grid, placement and scan stages are the OpenROAD scripts in
``flow/`` (``make place``). All databases, logs and reports are written under
``build/flow/``. Each run that decided something has a record of its own, and
``trial_place.png`` is the placed layout of the last run, drawn by ``make
picture``.

Make targets
------------

=============== ==============================================================
target          result
=============== ==============================================================
``platform``    trimmed platform in ``build/platform/asap7_m7``
``synth``       ``build/flow/results/1_synth.v`` from ORFS
``floorplan``   scan swap, outline, macros, taps, pins and grid (``2_5_pdn.odb``)
``place``       global placement, stitching, detailed placement (``3_3_place.odb``
                and ``.def``)
``picture``     ``build/flow/3_3_place.png``
``ci-flow``     flow to ``3_2_scan_stitch.odb``, the floorplan check and the early
                sign-off run
``bench``       ``signoff run --only lock,design,bench``
=============== ==============================================================

A stage runs again only when the content of one of its inputs changes: its
script and the scripts it sources, the SDC, the platform, the database before
it, its command line (thread count included) and the tool's version.
``scripts/content_stamp.py`` writes the manifest of each stage under
``build/stamps/`` and rewrites it only on a change, so a new checkout over a
kept build folder reruns nothing.

Runs
----

Slack is setup at SS with the functional SDC: scan flops, clock gates, 5% OCV
(10% on the macros) and 35 ps of setup uncertainty, ideal clocks and
parasitics estimated from placement. Hold is with ideal clocks and 8 ps of
uncertainty. Area is the cell and macro area of the database (taps included),
and cells are placed standard cells without taps.

============================ ================== ======== ======== ========= ======== === ========== ======
run                          stage reached      WNS (ps) TNS (ps) hold (ps) overflow DRC area (um2) cells
============================ ================== ======== ======== ========= ======== === ========== ======
:doc:`trial_constraints`     global placement   .        .        .         .        .   .          .
:doc:`trial_stitch`          scan stitching     +49.1    0        .         .        .   .          .
:doc:`trial_place`           detailed placement +30.3    0        -4.0      .        .   9,884      44,622
:doc:`trial16_place`         detailed placement -27.6    -786     -4.7      .        .   12,162     49,733
:doc:`place`                 detailed placement -54.8    -2,177   -4.6      .        .   12,113     49,019
:doc:`route_first`           final, extracted   -226.8   -269.2   -2.6      0        0   12,584     52,990
:doc:`signoff_second`        final, extracted   +21.5    0        +1.4      0        0   12,635     53,106
:doc:`signoff_third`         final, extracted   +16.6    0        +5.6      0        0   12,640     53,162
:doc:`signoff_clean`         final, extracted   +29.3    0        +12.4     0        0   12,744     54,582
:doc:`release_reproduction`  final, extracted   +29.3    0        +12.4     0        0   12,744     54,582
:doc:`release_1.0.1`         final, extracted   +29.3    0        +12.4     0        0   12,744     54,582
:doc:`clock_tree_trials`     global route       +21.7    0        +15.9     0        .   12,684     .
:doc:`build_1.1_first`       routed, extracted  +41.0    0        +2.6      0        0   12,608     53,185
:doc:`build_1.1_hop_margin`  routed, extracted  +42.9    0        +11.2     0        0   12,632     .
:doc:`release_1.1`           final, extracted   +40.0    0        +13.0     0        0   12,610     53,204
:doc:`build_1.2_first`       routed, extracted  +30.9    0        +11.7     0        0   12,827     55,160
:doc:`function_repair`       routed, extracted  +31.7    0        +10.9     0        0   .          .
:doc:`release_1.2`           final, extracted   +36.7    0        +13.0     0        0   12,834     55,662
============================ ================== ======== ======== ========= ======== === ========== ======

Trial 1 stopped at the constraint check ahead of the placer, and trial 2 did
not finish stitching. Its slack is from global placement. Overflow and DRC
come with routing, which these runs did not reach.

The :doc:`route_first` row is read from the extracted SPEF with propagated
clocks, and its slack misses come from the flow (an unbuffered ``scan_en``),
not the RTL. The back-end stages are recorded in :doc:`back_end` and
:doc:`be_clock_tree`, the whole sign-off run in :doc:`signoff_first`, and the
freeze of the RTL and the outline in :doc:`rtl_freeze`. The
:doc:`signoff_second` row carries the flow fixes, and sign-off's own figures
for it are in that record. :doc:`signoff_third` is the layout that passed
sign-off in both modes, and :doc:`be_eco` the ECO stage that repaired its hold
to +11.2 ps at FF. :doc:`signoff_clean` is the build of a clean
checkout at the pinned 8 threads that passed sign-off, with its ECO round, and
:doc:`release_1.0` the release run on it, and :doc:`release_reproduction`
the release commit built again from an empty build folder.
:doc:`build_1.1_first` is the first build of the 1.1 clock tree, whose
layout, after its ECO rounds, is release 1.1 (:doc:`release_1.1`), and
:doc:`build_1.1_hop_margin` the build with more hold margin at the chain
hops between clock domains. The 1.1 rows read the ECO stage's figures on
the extracted wires before its repair, and the release row sign-off's.
:doc:`estimates_1.1` reads the release 1.1 build's placement and global-route
estimates against its extraction and derives the wire RC of
``flow/estimate_rc.tcl``; it built no layout, so it has no row.
:doc:`build_1.2_first` is the first build with spare groups, on the 1.1
flow otherwise (its area and cells include the 1,910 spares), and :doc:`estimates_1.2_first` tests the fitted RC on it and
records a trial of the tree and global route with it.
:doc:`function_repair` is the build of the repaired RTL (the flush and
reset faults FR-1 to FR-3); its row reads the ECO stage's figures before
its repair. Its layout, after the changed ECO stage, is release 1.2
(:doc:`release_1.2`), whose row is sign-off's (area and cells include the
1,822 spares).
:doc:`final_picture` records how the routed picture is drawn.

The netlist changed between the runs, because the RTL was still being edited,
so only the last row is one netlist from synthesis to placement. Its RTL is
recorded by ``build/flow/results/rtl.sha1``.

Floorplan sizes
---------------

The outline is sized in ``flow/floorplan.tcl`` from the netlist after the
scan swap. For the last run the standard cells take 6,173.9 um2 (5,738.3 um2
before the swap, +7.6%) and the macros 3,651.6 um2 (2 x 702.2 and
8 x 280.9), so 50% starting utilization needs 19,651 um2 of core.

The core height is the square root of that area over 1.6 (110.8 um), rounded
up to a multiple of 2.16 um, which is 8 rows (0.27 um) and 45 M4 pitches
(0.048 um). That gives 112.32 um, and the width follows from the area at
174.96 um (on the 0.054 um site). The north and south margins are 2.16 um, so a macro flush with
either core edge has its M4 pins on the tracks. The west and east margins
(5.832 um) make up the die ratio, 186.624 by 116.640 um or 1.600.

Macros go where ``flow/macros.tcl`` computes them from the core width. The
line-buffer macros are centred in the band from 0.45 to 0.55 of the width
(84.942 um from the die edge), macro 0 flush with the north edge and macro 1
with the south edge, both R0. The corner-turn band runs from 0.55 to 0.95 of
the width. Four banks stand against each edge in two pairs, MY then R0, so the
pin edges of a pair face each other across an 18.144 um channel and the pairs
stand back to back. Rows are cut 2.16 um around every macro, and soft
blockages cover the four pin channels.

The grid takes 10.4% of the M6 tracks (42 straps of 0.288 um over 1,822
tracks) and 9.6% of the M7 tracks (33 straps of 0.544 um over 2,916 tracks),
against the specification's 30%.

Checks
------

``make ci-flow`` runs the flow to stitched global placement, then
``scripts/check_floorplan.py`` and the early sign-off run. The floorplan check
accepts starting utilization from 48% to 52%, taps left out. The grid
database reads 50.00% and the stitched one 49.77%, because timing-driven
global placement downsizes some cells (GPL-1013) and
stitching removes the scan ports' tie cell.
On the last run it passed and the early sign-off run failed on the scan port
budgets, see :doc:`trial_place`. From an empty build folder, the platform,
synthesis and the stages through global placement took about 12 minutes on 8
threads, and the early run takes another one and a half.
