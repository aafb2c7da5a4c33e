Back-end runs
=============

Each row is one stage database of the back end on four threads, read with
both corners loaded and the functional SDC unless the stage says otherwise.
Setup figures are at SS and hold figures at the worse of SS and FF. Up to
detailed routing they rest on placement or global-route estimates, and the
final row on the extracted SPEF. Every figure with an SRAM path in it rests
on the macros' typical-only view and is an estimate. The area is OpenROAD's
design area, standard cells and macros together.

The input of these rows is the placed database of the ``BATCH_LINES`` = 8
netlist with ten macros, as it stood before the move to B = 16.

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
4_1_cts     3_3_place    -2.7 ps    -3.4 ps    16.8 ps    .          .         10,846 um2
4_2_shift   4_1_cts      -2.7 ps    -3.4 ps    20.0 ps    .          .         10,857 um2
5_1_grt     4_2_shift    +0.6 ps    0          20.0 ps    0          .         10,866 um2
5_2_route   5_1_grt      +0.6 ps    0          20.0 ps    .          1,832     10,866 um2
=========== ============ ========== ========== ========== ========== ========= ==========

The 5_2_route row is the trial layout after two router passes
(``BE_ROUTE_ITERATIONS=1``), and its timing is still the global-route
estimate. Its 1,832 markers fail the routing check. The 6_final row is read
from the extracted SPEF after fill (268,988 filler cells).

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
6_final     5_3_fill     -18.1 ps   -174.8 ps  4.8 ps     .          1,832     10,866 um2
=========== ============ ========== ========== ========== ========== ========= ==========

On the final layout the layer check passes (M6 10.8%, M7 10.2% of the core's
tracks) and the SLVT share is 13.3% of 56,062 standard cells.

At ``BATCH_LINES`` = 16
-----------------------

These rows start from the trial 4 placement (:doc:`trial16_place`), with the
clock-tree settings of commit 3ed3281 (balanced gated levels, 10 ps hold
margin, 40% buffer limit). At a 20 ps margin the first hold repair stopped on
RSZ-0060 after 11,164 delay cells.

=========== ============ ========== ========== ========== ========== ========= ==========
database    input        setup WNS  setup TNS  hold WNS   overflow   DRC       area
=========== ============ ========== ========== ========== ========== ========= ==========
4_1_cts     3_3_place    -1.7 ps    -6.7 ps    7.3 ps     .          .         12,877 um2
4_2_shift   4_1_cts      -1.7 ps    -6.7 ps    18.6 ps    .          .         13,270 um2
5_1_grt     4_2_shift    -0.7 ps    -0.7 ps    16.4 ps    0          .         13,292 um2
=========== ============ ========== ========== ========== ========== ========= ==========

The tree stage read about 250 ps of skew, but that figure mixed the SS and FF
corners (:doc:`be_clock_tree`). At SS alone the registers arrive within 66 ps
of one another. Most of the 6,013 functional and 5,392 shift delay cells sat
on chain hops between clock leaves, and utilization rose from 51% to 55%.
Global route has no overflow.
Detailed routing of this database did not finish in the session. On four
threads the router's own counts were::

  [INFO DRT-0199]   Number of violations = 17129.     (after pass 0, 29 min)
  [INFO DRT-0199]   Number of violations = 2244.      (after pass 1, 32 min)

which is the same course as the B = 8 trial (13,688 and 1,832). No database
of it was written.

``scripts/scan_shift.py`` passes on the netlist of the 4_2_shift database
(written without tap cells): ``PASS: 16 chains, 7271 flops, every pattern
shifted through``, in 3 min 39 s.

Records: :doc:`be_clock_tree`, :doc:`be_shift_timing`, :doc:`be_global_route`,
:doc:`be_detail_route`, :doc:`be_checks`.

Current RTL
-----------

The current RTL (3298a00) was routed with the chains in leaf order and a
10 ps hold margin, which needed 2,429 delay cells in both modes and routed
with no marker in six passes. Its stages, its extracted timing and the fixes
that it called for are in :doc:`route_first`.
