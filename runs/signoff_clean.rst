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

At the time of writing the second step had not produced a final layout: the
ECO rounds on this build are recorded in :doc:`be_eco`.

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

A second clone over the kept build folder, with only ``flow/be_eco.tcl``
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


