Release 1.0
===========

Release 1.0 is the layout of :doc:`signoff_clean`, built from a clean
checkout with the committed flow at 8 threads for every OpenROAD stage and
for sign-off. The release run read commit ``42ae050`` in a clone over the
kept build folder, in which ``make signoff`` had rerun no stage, and it
compared the run's figures with ``runs/signoff.csv`` as recorded by the run
before it.

::

  signoff run signoff/elara_adi.toml -j 14 --release --out build/signoff/release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

=============================== ========= ============================================
stage                           time      notes
=============================== ========= ============================================
platform to detailed placement  13.5 min  empty build folder, commit ``d51b188``
clock tree, shift, global route 25.9 min
detailed route                  65.3 min  0 markers after 8 passes
fill                            0.2 min
ECO, functional and shift       47.3 min  commit ``6f854aa``, 253 nets routed again
final files, GDS, reports       5.8 min
views, hand-off SDCs, checks    14.7 min
picture, project checks         7.5 min
sign-off, recording run         16.5 min  ``-j 14``, commit ``42ae050``
sign-off, release run           17.5 min  ``-j 14``, commit ``42ae050``
=============================== ========= ============================================

The stages before the ECO ran at ``d51b188`` and were kept, since none of
their inputs changed up to ``42ae050`` (the content stamps of each stage are
in ``build/stamps/``). The release commit itself was built again later
from an empty build folder, with the same layout and verdict
(:doc:`release_reproduction`).

The committed views in ``views/`` are the ones that this build wrote, and
sign-off's ``rebuilt`` check found all ten equal. The figures are in
:doc:`signoff_clean` and in the README, and power, IR drop and every SRAM
path are estimates resting on the macros' abstract, typical-only models.
