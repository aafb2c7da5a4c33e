RTL freeze
==========

The RTL is frozen at commit 3298a00, the netlist that trial 5 placed and the
routed layouts of :doc:`route_first` and :doc:`signoff_first` were built
from. ``build/flow/results/rtl.sha1`` holds the hashes of the files that
synthesis read. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its run record names it.

Outline
-------

The outline is the one that ``flow/floorplan.tcl`` derives from the
synthesised netlist at 50% starting utilization and 1.6:1 (trial 5,
:doc:`place`):

============================== ==========================================
figure                         value
============================== ==========================================
core                           195.102 x 123.120 um, 24,020.6 um2
die                            203.850 x 127.440 um, 25,978.6 um2
aspect (die)                   1.600
starting utilization           50.01%
cell area after the scan swap  6,955.9 um2
macro area                     5,056.1 um2 (4 x 702.2 and 8 x 280.9)
============================== ==========================================

``signoff/elara_adi.toml`` fixes it as a goal on ``die_area_um2`` (25,950 to
26,000 um2), beside the locked goal on the aspect ratio.

Why no RTL change
-----------------

The full pass called for none. On the netlist of the shift stage, sign-off's
``size``, ``structure``, ``crossings``, ``equiv``, ``rtl`` and ``gatesim``
passed (run ``--only`` on that database). Stage B1, the worst stage after
placement at -54.8 ps, was repaired to -0.9 ps at global route without the
operand register that the plan keeps in reserve. The misses of the first
routed layout came from the flow (the unbuffered ``scan_en`` and one chain
start), not from the RTL. Coverage stands at 99.5% of lines and 99.3% of
branches, and ``make ci`` runs it.
