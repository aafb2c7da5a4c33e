Timing ECO on the routed layout
===============================

The ECO stage (``flow/be_eco.tcl``) takes the routed and filled database,
reads parasitics extracted from it, repairs setup and hold where they come
close to the sign-off targets, legalizes only the new and resized cells and
routes again only the nets that changed. It runs once for each mode
(``BE_MODE=func``, then ``shift``). The layout here is ``5_3_fill.odb``, which
had passed sign-off with these slacks:

====== ======== ======== ========
mode   SS hold  TT hold  FF hold
====== ======== ======== ========
func   +24.4 ps +13.0 ps +5.6 ps
shift  +24.4 ps +13.0 ps +5.6 ps
====== ======== ======== ========

Setup at SS was +28.3 ps. The targets are +10 ps of hold at every corner in
both modes and +20 ps of setup at SS.

The first run
-------------

The first version of the stage extracted parasitics, removed the fillers,
inserted one hold buffer and destroyed the wires of 4 nets. Its detailed
route then counted 1,658,997 markers after the first pass, kept that count
through two more passes of about 18 minutes each and stopped in the fourth
with ``DRT-0255`` (log ``6_1_eco.log`` of that run)::

  [INFO DRT-0199]   Number of violations = 1658997.
  Viol/Layer          M1     M2     M3     M4     M5     M6     M7
  Min Area             0 204345  66706   7247   1630    142      2
  Rect Only            0 130261 433556  80353  12337   4182    357
  Short                0 114977 351112  61844  10250   4649    232
  [ERROR DRT-0255] Maze Route cannot find path of net _05186_ in worker of routeBox ( 199500 87780 ) ( 203850 91770 ).

Cause
-----

The extraction is what broke the wires. ``extract_parasitics`` orders every
routed wire afresh for its own segment walk and drops the router's patches,
and the changed wires stay in the database. We wrote the NETS section of
``5_3_fill.odb`` to DEF before and after extraction. It shrank from 47.6 MB
to 19.5 MB, and the min-area patches (``RECT ( 0 -9 23 9 )``) were gone.
``drt::check_drc`` found 161 markers on the database as read and more than
71,000 (the report stops at 10,000 a type) on a copy written after
extraction, with the same types as the router's table (Short, Rect Only,
Min Area). The router then took every old wire as broken. Note that
``be_finish.tcl`` already writes its database before it extracts, for the
same reason.

The other suspects were cleared:

- Layers. Both sessions route M2 to M7 with the clock on M4 to M7. The range
  is stored in the block (``getMinRoutingLayer`` 2, ``getMaxRoutingLayer``
  7), ``detailed_route`` reads it from there, and both routers report no M1
  wire and the same guide layers.
- Guides and wires of untouched nets. ``global_route -end_incremental``
  rewrites guides only for the nets it routes again, so the count went from
  502,451 to 503,935 with 372 new nets. Untouched nets keep their wires,
  which the router leaves alone in its first three passes (ripup mode
  ``INCR``).
- Fillers. ``remove_fillers`` takes out all 331,715 fillers, and
  ``filler_placement`` fills the gaps again after the route. The fillers
  carry no signal metal, so neither step touches the routing, but the
  refilled gaps differ from the old ones wherever a cell was added.
- Pins without access points. The first run reported ``#stdCellPinNoAp = 0``
  after pin access and showed no ``DRT-1231``.

Fix
---

The stage now copies every wire aside (``dbWire_create`` on the block and
``append``), extracts, writes the SPEF and puts the copies back, with
``setWireOrdered 0`` and the extraction's parasitics destroyed. That takes
under a second each way. The NETS section written after that is byte for
byte the one of the input, and the SPEF equals the one that
``be_finish.tcl`` wrote for the same layout.

The other changes are:

- TT is loaded beside SS and FF. With the extracted SPEF the session's hold
  then equals sign-off's at every corner (+24.4, +13.0 and +5.6 ps).
- A repair starts only when a slack is within 2 ps of its target (setup
  under 22 ps at SS, hold under 12 ps). Setup is then repaired to 25 ps and
  hold to 13 ps, with setup kept above 20 ps while hold buffers go in. When
  nothing is repaired, the output is a copy of the input and the log says
  so.
- The scan inputs keep the SDC's own hold budget, since the parasitics are
  now extracted (``tighten_scan_input_hold`` is not called).
- A net is touched when its pins changed (a removed buffer included) or
  when one of its cells is new, resized or moved.
- The new cells' supply pins are connected (``global_connect``) before the
  route, not only after the refill.
- The stage stops with an error when markers are left, when a cell outside
  the changed set has moved or when a supply pin is open.

Route on this layout
--------------------

The functional run inserted 372 hold buffers and resized one gate on the
``out_ready`` setup path, and touched 747 nets. Its route (log
``6_1_eco.log``) stopped in the third pass::

  [INFO DRT-0199]   Number of violations = 971.
  Metal Spacing      339    564      0      4      0
  [ERROR DRT-1231] Pin u_corner_turn.u_fifo.gen_entry\[11\].stored\[38\]$_DFF_P_/SE does not have access point

The pin belongs to ``net3769``, a 60-pin scan-enable net that kept its
wire, and no changed cell lies within 2 um of its flop. Pin access had
reported no pin without an access point. Through the first three passes the
router may not rip up a net that kept its wire, so 339 M1 and about 560 M2
spacing markers against old wires stayed put. The same 339 M1 markers
appeared with 4, 747 and 1,775 nets touched, so we take them as the
router's reading of the old wiring, not as damage done by the ECO.

The route was then resumed from the stage's checkpoint
(``build/be/eco_func_placed.odb``) with a trial rule that also routed again
the signal nets of the cells beside each changed cell (1,028 more nets, 1,775
in all). That run (``6_1_eco_resume.log``) finished clean::

  [INFO DRT-0199]   Number of violations = 1187.
  [INFO DRT-0195] Start 3rd optimization iteration.
  [INFO DRT-0199]   Number of violations = 15.
  [INFO DRT-0195] Start 4th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  ECO func detailed route DRC markers: 0
  ECO func: 0 cells moved that should have stayed, 0 supply pins left open

============ ============ ============ ========
pass         747 nets     1,775 nets   time
============ ============ ============ ========
pin access   .            .            7.5-8.7 min
0 (incr.)    1,606        6,054        18-23 min
1 (incr.)    971          1,262        15-18 min
2 (incr.)    stopped      1,187        12 min
3            .            15           10 min
4 (guides)   .            0            0.5 min
============ ============ ============ ========

The neighbour rule did not touch the 339 M1 markers and made the first pass
slower and dirtier, so the committed stage leaves it out. The markers fell
only in pass 3, where the router rips up old nets near them. The whole
``detailed_route`` took 63 minutes on four threads, against 54 minutes on
seven for the full route of the main flow, so it is not the quick
incremental step that was wanted.

A comparison of the NETS sections of the input and final DEF shows 1,783 old nets with new wiring. Of them 1,181 are on
the touched list, whose other 222 old nets came back on the same wiring, and
602 are nets that pass 3 rerouted near old markers. 372 nets are new and the
other 52,345 are unchanged. The refill placed 330,818 fillers.

The shift run of the committed stage then read the result at SS, TT and FF
and found FF hold 1.8 ps below the repair margin::

  ECO shift before SS: setup WNS 897.5 ps, TNS 0.0 ps, hold WNS 31.3 ps
  ECO shift before TT: setup WNS 1010.4 ps, TNS 0.0 ps, hold WNS 20.0 ps
  ECO shift before FF: setup WNS 1072.2 ps, TNS 0.0 ps, hold WNS 11.2 ps
  [INFO RSZ-0032] Inserted 27 hold buffers.
  ECO shift: 27 cells new, 0 resized or moved, 0 removed, 53 nets to route again

It wrote its checkpoint (``build/be/eco_shift_placed.odb``) and was stopped
in pin access, because a second route of about an hour did not fit the time
left. The final files were made from ``6_1_eco.odb``.

Results
-------

The final files come from ``be_finish.tcl`` with
``BE_FINISH_INPUT=build/flow/6_1_eco.odb``, the GDS from the command in
``flow/back_end.mk`` and sign-off from ``signoff run signoff/elara_adi.toml
-j 3 --out build/signoff/eco``.

Sign-off timing, before (the ``5_3_fill.odb`` run) and after the ECO
(``build/signoff/eco``), is the same in both modes except for setup:

================ ========= =========
figure           before    after
================ ========= =========
hold, SS         +24.4 ps  +25.5 ps
hold, TT         +13.0 ps  +20.0 ps
hold, FF         +5.6 ps   +11.2 ps
setup, SS, func  +28.3 ps  +36.1 ps
setup, SS, shift +898.0 ps +897.5 ps
================ ========= =========

The worst hold path at FF is now ``u_backsub.wr_data[31]`` to
``u_corner_turn.write_data_q[31]`` (a D input), and the worst setup path
at SS runs from ``u_line_buffer.read_select_q[0]`` to
``u_backsub.u_fma.sum_1[20]``. The flow's final report reads the same
+11.2 ps of FF hold, and +28.7 ps of SS setup on the ``out_ready`` port
paths, which it reads low (see below). Sign-off's electrical check
passed (13 of 13 items), and the flow's own slew, capacitance and fanout
report is empty.

The whole sign-off run took 46 minutes on three jobs and ended::

  SIGNOFF PASS elara_adi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not checked
-----------

- The committed stage has not routed end to end. The layout above was routed
  by a resume of the stage at its checkpoint that still carried the
  neighbour rule. The committed stage ran in the shift mode up to its route,
  and its copy path (nothing to repair) has not run at all.
- The shift repair (27 buffers, 53 nets) was not routed, so the layout keeps
  FF hold at about +11 ps instead of the intended +13 ps.
- Routing took over an hour. A single-pass route (``-single_step_dr`` with
  ``drt::step_dr``) that skips the two later incremental passes was looked
  at and not tried.
- The marker, placement and supply checks of the stage have not been seen to
  fail on a bad input, and there is no test case for them yet.
- ``DRT-1231`` has no automatic way out. Its cause, a pin of an untouched
  net far from any change, is not understood.
- The hold margin of 3 ps was too small by about 2 ps. Routing the new nets
  cost 1.8 ps of FF hold against the placement estimate (+13.0 ps repaired,
  +11.2 ps extracted), so a margin of 5 ps is the better start.
- The flow session reads SS setup 11.8 ps below sign-off on the port paths
  from ``out_ready`` (clock arrival at the reference register 356.7 ps
  against 344.9 ps), so its setup repair there is pessimistic.

On the clean build
------------------

The clean build (:doc:`signoff_clean`) read +11.2 ps of setup at SS and
+11.0 ps of hold at FF after fill, so its functional round repaired both:
5 gates resized for setup (to +27.4 ps in the session) and 20 hold buffers
(to +13.1 ps), 51 nets touched and 69 more beside the changed cells. The
committed stage of the time still lacked the neighbour rule, so it was put
back, and its route then stopped on DRT-1231 twice, each time on the SE pin
of a flop whose scan-enable net kept its wire::

  [ERROR DRT-1231] Pin u_corner_turn.u_fifo.gen_entry\[1\].stored\[63\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_forward.u_d_mul.sum_1\[44\]$_DFF_P_/SE does not have access point

The first came in pass 0 and the second in pass 2 of a second route in the
same session, started with the first pin's net unrouted. A third route in
that session stayed at 1,332 markers from pass 2 to pass 20, so a route
started again in a session whose route has failed is not to be trusted.
That run also showed that the braced route command kept ``$reports``
unsubstituted (ODB-0269 when the marker report was written).

Every DRT-1231 seen so far (three, on two layouts) was on an SE pin, so a
round that routes at all now routes the scan-enable nets again too (133
nets on the clean build, 253 in all with the touched and neighbouring
ones). With that rule the functional round routed clean in one route of
32.6 minutes on eight threads (with a CI run beside it), and no DRT-1231
came up::

  [INFO DRT-0199]   Number of violations = 5068.
  [INFO DRT-0199]   Number of violations = 1368.
  [INFO DRT-0199]   Number of violations = 1140.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  ECO func: 253 touched nets routed, 388 other nets whose wires changed
  ECO func: 0 cells moved that should have stayed, 0 supply pins left open

The shift round then read the same hold as the functional one and found
nothing to repair, so its output is a copy of its input::

  ECO shift before FF: setup WNS 1068.3 ps, TNS 0.0 ps, hold WNS 12.4 ps
  ECO shift: no repair needed, .../6_2_eco.odb is a copy of .../6_1_eco.odb

================ ================= =================
figure           before the ECO    after, flow
================ ================= =================
setup, SS        +11.2 ps          +29.3 ps
hold, SS         +36.3 ps          +36.6 ps
hold, TT         +21.4 ps          +22.2 ps
hold, FF         +11.0 ps          +12.4 ps
================ ================= =================

Sign-off's own figures for this layout are in :doc:`signoff_clean`. The
route is still not quick, since the router's whole-die passes remain, and
the stage's own checks (markers, moved cells, open supplies) have still not
been seen to fail on a bad input.


The stage's checks were later moved into ``flow/eco_checks.tcl`` and each
was seen to fail on a bad input (``tests/eco/run.sh``).

Route attempts in sessions of their own
---------------------------------------

On the first 1.1 build the round's route stopped on DRT-1231, and a second
``detailed_route`` in the same session started from 7,355 markers and
stalled at 1,652, while the database that the round had written before its
route routed clean in a new session (:doc:`build_1.1_first`). From
``657085e`` on, ``flow/be_eco.tcl`` repairs, destroys the touched wires,
writes the database and its cell and wire lists, and runs
``flow/be_eco_route.tcl`` in a new OpenROAD session for each attempt; that
session routes, fills, checks and writes the round's output, and reads the
timing after extraction. An attempt that stops on DRT-1231 leaves the pin's
net unrouted in the first session, which writes the database again and
starts the next attempt, up to four. On both 1.1 builds the first attempt
stopped on ``u_forward.r0_tag[4]`` ``SI`` in its third pass and the second
routed clean, in seven passes on the release layout (:doc:`release_1.1`) and
in nine on :doc:`build_1.1_hop_margin`.
