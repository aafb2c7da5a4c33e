Release 1.0 rebuilt from an empty build folder
==============================================

Release 1.0 (:doc:`release_1.0`) was signed off on a build folder that an
empty-folder build of ``d51b188`` had started and later commits had carried
on. Two runs close that gap. The first builds the release commit itself
from an empty folder, and the second builds a later commit that changed the
ECO stage's script over a kept folder, so that only the ECO stage and what
follows it ran again. Both ran at 8 threads for every OpenROAD stage and for
sign-off, on this machine, side by side with each other and with the
equivalence proofs for part of the time.

Empty build folder, commit ``d2e55df``
--------------------------------------

A fresh clone of ``d2e55df`` (tag ``v1.0``) with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--release`` from 01:21:52.

================================ ========= ==========================================
stage                            time      notes
================================ ========= ==========================================
platform to detailed placement   14.0 min
clock tree, shift, global route  22.6 min
detailed route                   75.9 min  another layout run beside it from 02:08
fill                             0.2 min
ECO, functional round            48.3 min  20 cells new, 4 resized, 253 nets routed
                                           again, 0 markers
ECO, shift round                 2.8 min   input copied
final files, GDS, reports        6.1 min
views, hand-off SDCs, checks     14.9 min
picture, project checks          7.2 min
sign-off, ``--release``          22.1 min  ``-j 8``, ended 04:56:04
================================ ========= ==========================================

The ECO stage printed the same lines as in the signed-off build::

  ECO func: worst setup at SS 11.2 ps, worst hold 11.0 ps
  ECO func: 20 cells new, 4 resized or moved, 0 removed, 51 nets to route again
  ECO func: 133 scan-enable nets routed again, 253 nets in all
  ECO func: 0 cells moved that should have stayed, 0 supply pins left open

The final DEF and Verilog netlist are equal byte for byte to those of the
signed-off build, the GDS differs only in the time stamps of its library and
structure records, and the SPEF only in its date line. All ten committed
views equal the rebuilt ones byte for byte (``cmp``), before sign-off's own
``rebuilt`` check.

The whole run took 3 hours 34 minutes and ended with::

  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of :doc:`signoff_clean`, to the last digit that
``report.json`` gives: setup +33.9 / +148.9 / +209.1 ps and hold +23.6 /
+22.2 / +12.4 ps at SS / TT / FF (``func``), FF hold +12.4 ps in ``shift``,
clock latency 320.4 ps at SS and skew 52.3 ps, 54,582 placed cells, 342,120
um of wire, 97.01 mW (estimate), 0.92% IR drop (estimate), coverage 99.5% of
lines and 99.3% of branches.

Kept build folder, commit ``be1c65a``
-------------------------------------

``be1c65a`` moved the ECO stage's checks into ``flow/eco_checks.tcl``, so
the content stamps of both ECO rounds changed. A clone over a copy of the
signed-off build folder ran ``make signoff SIGNOFF_FLAGS=--release`` from
02:08. No stage before the ECO ran again. The functional round took 57.1
minutes (beside the detailed route above), gave the same lines as before and
the same slack after extraction (SS setup +29.3 ps, FF hold +12.4 ps), and
the shift round copied its input. The final DEF and netlist, and all ten
views, are equal byte for byte to the signed-off ones, and the GDS stage did
not run again, because its DEF was unchanged. The sign-off run gave::

  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

with the recorded figures: setup +33.9 / +148.9 / +209.1 ps and hold +23.6 /
+22.2 / +12.4 ps at SS / TT / FF, 54,582 placed cells, 342,120 um of wire,
97.01 mW (estimate) and 0.92% IR drop (estimate).
