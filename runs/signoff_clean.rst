Sign-off of the clean build
===========================

This record covers the layout that a clean checkout builds with the
committed files, at the pinned thread count of 8 for every OpenROAD stage
and for sign-off (``NUM_CORES`` in the Makefile). It was built in two steps
over one build folder, and the content stamps (``scripts/content_stamp.py``)
decided what each step ran.

1. A fresh clone of commit ``d51b188`` with an empty build folder ran ``make
   signoff`` from the platform to the sign-off run.
2. Clones of later commits over the kept build folder ran the stages whose
   inputs had changed. Only the ECO stage (``flow/be_eco.tcl``) and what
   follows it had changed, so the stages from the platform to fill were
   taken as built.

The second step went through four commits of the ECO stage, each a
clone over the same folder (the rounds are recorded in :doc:`be_eco`). The
last, ``6f854aa``, routed the functional round clean and copied the shift
round, and ``42ae050`` then only added the committed views, so its clone
reran no stage before the sign-off run. Its stage times, in a second copy of
the build folder (``release2``) made once the stages to fill were built:

============================== ========= ========= =================================
stage                          start     time      notes
============================== ========= ========= =================================
ECO, functional round          22:36:52  44.2 min  5 resized, 20 hold buffers, 253
                                                   nets routed again in 32.6 min, 0
                                                   markers
ECO, shift round               23:21:04  3.1 min   FF hold +12.4 ps, input copied
final files, GDS, reports      23:24:07  5.8 min
views, hand-off SDCs           23:29:54  14.7 min  3 models and 6 SDCs, then their
                                                   checks, all pass
picture and project checks     23:45:20  7.5 min   scan shift, layers, SLVT, xcheck,
                                                   B = 8, 12, 16
project checks again           23:55     22 min    ``make signoff`` in a clone of
                                                   ``42ae050``, no stage rerun
sign-off run, ``--record``     00:17:06  16.5 min  ``-j 14``, in the same clone
============================== ========= ========= =================================

``make signoff SIGNOFF_FLAGS="--release --record"`` stopped at the sign-off
command, which takes no ``--record`` in a release run, so the recording run
was started by hand in that clone and the release run after it
(:doc:`release_1.0`, ``SIGNOFF PASS elara_adi: 31 passed``). The recording run gave::

  SIGNOFF PASS elara_adi: 30 passed; not applicable: frozen, antenna, levels, record

=============================== ==================================================
figure                          value
=============================== ==================================================
setup slack, SS / TT / FF       +33.9 / +148.9 / +209.1 ps (``func``)
hold slack, SS / TT / FF        +23.6 / +22.2 / +12.4 ps, the same in ``shift``
clock latency, skew, slew       320.4 ps at SS, 52.3 ps, 46.4 ps at TT
port registers                  within 21.1 ps of the mean
placed cells, cell area         54,582, 7,551.6 um2, utilization 53.1%
wire length                     342,120 um
power (TT, workload)            97.01 mW, of which 78.67 mW in the macros
static IR drop                  0.92% (6.41 mV)
coverage, mutants               99.5% / 99.3%, 29 of 30 and 20 of 20
hand-off views                  10 of 10 equal to the committed ones (``rebuilt``)
=============================== ==================================================

Hold is at least +10 ps at every corner in both modes and setup at SS at
least +20 ps, as the closure asked. Power, IR drop and every SRAM path rest
on the macros' abstract, typical-only models and are estimates. The
project's own checks passed in the same ``make signoff``: scan shift through
16 chains and 7,273 flops, the grid on 10.8% of the M6 and 10.0% of the M7
tracks with nothing above M7, an SLVT share of 17.3%, the floorplan check,
the four-state reset check, the workload at ``BATCH_LINES`` 8, 12 (refused)
and 16, and ``make views-check``.

Not checked: the release commit was not built again from an empty build
folder. The empty-folder build is the first one, of ``d51b188``, and the
later commits were built over its kept folder, which the content stamps make
equivalent.

First build
-----------

The placement came out byte for byte equal to the trial 5 placement of the
third routed layout (``3_3_place.odb``), so the differences start at the
clock tree. The tree stage now moves both reset synchronizers' first stages
(found from ``rst_n`` and ``presetn``), repairs hold to 15 ps, and counts the
scan inputs from their chain heads. It inserted 3,394 hold buffers (2,363 on
the third layout), and global route inserted 467 more at 16 ps.

============================== ========= ========= ===========
stage                          start     time      notes
============================== ========= ========= ===========
platform, synthesis            17:46:19  2.2 min   one ORFS run
scan swap to grid              17:48:33  2.1 min
global placement               17:50:37  6.5 min
stitching, detailed placement  17:57:10  2.6 min
clock tree and repair          17:59:47  7.8 min   FF hold +12.7 ps after repair
shift repair                   18:07:34  2.1 min   60 hold buffers
global route and repair        18:09:42  15.9 min  FF hold +15.5 ps after repair
detailed route                 18:25:38  65.3 min  0 markers after 8 passes
fill                           19:30:53  0.2 min
ECO, func and shift            19:31:05  5.9 min   repaired nothing
final files, GDS, reports      19:36:56  6.2 min
views                          19:43:08  3.3 min
project checks, sign-off run   19:46:25  about 30  23 minutes of it in ``signoff``
============================== ========= ========= ===========

Sign-off failed on routing, DRC and LVS, and passed every other check::

  SIGNOFF FAIL elara_adi (not signed off): 26 passed; failed: routing, drc, lvs
  fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
  rule/V1.M2.EN.2: 15350 of 'enclosure of V1 by M2 on one side : 5nm'

The ECO stage of that commit found nothing to repair, but it had extracted
parasitics before writing its database, and the extraction rewrites every
routed wire and drops the router's patches (see :doc:`be_eco`). The stage now
keeps the wires through extraction and copies its input when nothing is
repaired.

Timing of the first build, read by sign-off:

============================ ========= ========= =========
figure                       SS        TT        FF
============================ ========= ========= =========
setup, func                  +11.2 ps  +139.3 ps +200.9 ps
hold, func and shift         +22.7 ps  +21.4 ps  +11.0 ps
============================ ========= ========= =========

Hold met the 10 ps target at every corner, and setup at SS missed the 20 ps
target. The worst setup path runs from ``u_line_buffer.read_select_q[1]``,
a free register whose leaf arrives at 345 ps at SS, to
``u_backsub.u_fma.special_result_1[10]``, behind the FMA's clock gate on an
early leaf (306 ps is the earliest gated leaf). Read at SS and FF on the
extracted layout, the gated and free ``core_clk`` registers arrive alike on
average:

============ ======= ============= ============= ==========
branch       flops   mean, SS      range, SS     mean, FF
============ ======= ============= ============= ==========
gated        6,968   342.2 ps      306 to 363    202.3 ps
free         179     343.9 ps      335 to 355    201.2 ps
============ ======= ============= ============= ==========

The tree's balance of the two kinds of branch therefore stands, and the
spread lies between the gated leaves. The ECO stage repairs the setup path.

Stages rebuilt by content
-------------------------

A clone of ``42ae050`` over the kept build folder, after the build of
``6f854aa``, wrote none of its 43 stage manifests and ran no stage, so its
``make signoff`` went straight to the project's checks and the sign-off run.
An earlier clone over the kept build folder, with only ``flow/be_eco.tcl``
changed, reran nothing before the ECO stage::

  content_stamp: build/stamps/platform.inputs unchanged
  content_stamp: build/stamps/1_synth.inputs unchanged
  ...
  content_stamp: build/stamps/5_3_fill.inputs unchanged
  content_stamp: build/stamps/6_1_eco.inputs written

A changed line in ``flow/pdn.tcl`` (the M6 strap offset, in a scratch copy of
the build folder) reran the grid stage, and the next stage's manifest
changed with the grid database's content, so global placement started
again (it was stopped there)::

  content_stamp: build/stamps/2_4_pins.inputs unchanged
  content_stamp: build/stamps/2_5_pdn.inputs written
  content_stamp: build/stamps/3_1_global_place.inputs written
  < e66879c8...0f33 build/flow/2_5_pdn.odb
  > 87fb5b65...cd35 build/flow/2_5_pdn.odb


