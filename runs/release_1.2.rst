Release 1.2
===========

Release 1.2 is the repair of the three faults in the flush handshake and
the resets (FR-1 to FR-3 of ``doc/design_review.rst``), with the layout
that :doc:`function_repair` records, closed by the ECO stage of
``77a23a8``. The testbench cases that the repair added are in the
testbench of this release.

How it was built
----------------

A clone with an empty build folder ran every stage through the fill at 8
threads (:doc:`function_repair`, Build). The ECO stage then changed
(``77a23a8``), and in the same folder ``make final views views-check
final-picture floorplan-check scan-check layer-check slvt-check
spare-check-final hold-cells`` ran the two ECO rounds and every stage after
them; make found every earlier stage's stamp equal by content to its
inputs. ``make views-commit`` put the views into the tree,
``signoff run signoff/elara_adi.toml -j 8 --record`` recorded the figures,
``make views-stable`` wrote every committed view a second time in fresh
sessions (13 of 13 equal byte for byte), and ``make xcheck batch-lines``
passed. The release run, ``signoff run signoff/elara_adi.toml -j 8
--release``, judged the same build from ``ad7573c``, the release commit,
whose flow is that of ``77a23a8``; the commits between them change views,
records and documents only. The release commit has not been built from an
empty folder in one run.

================================ ========= ==========================================
stage                            time      notes
================================ ========= ==========================================
platform to detailed placement   9.5 min   41 spare groups, 1,822 cells
clock tree                       5.0 min
shift                            0.8 min
global route                     7.6 min   no overflow
detailed route                   46.2 min  0 violations
ECO, functional round            26 min    7 slew buffers, 712 hold cells, whole
                                           die routed again (19.9 min)
ECO, shift round                 1 min     input copied
final files, GDS, reports        2.6 min
views, hand-off SDCs, models,    17.3 min
checks
sign-off, ``--record``           13.5 min  ``-j 8``
sign-off, ``--release``          8.8 min   ``-j 8``, ended 19:00:04
================================ ========= ==========================================

The stage times to the detailed route are those of the clone's first run
(:doc:`function_repair`). A CI run pinned to six cores overlapped the
functional ECO round, and one the release run.

Verdict
-------

On ``ad7573c`` over that build::

  signoff run signoff/elara_adi.toml -j 8 --release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

The ``figures:`` line is the same as that of the ``--record`` run, and
``report.json`` reads ``verdict`` PASS with ``release`` true.

The figures are those of :doc:`function_repair` (Final database, views and
sign-off) and ``runs/signoff.csv``; the checksums are in
``doc/releases.rst``.
