Elara-ADI releases
==================

Elara-ADI is handed over as a flat hard block on ASAP7, signed off at
800 MHz. A release is one commit of this repository whose build passed
``signoff run --release``. Its record names that commit, the run its
figures come from and the verdict, and gives the SHA-256 of the layout and
of the hand-off views, so that a rebuild can be checked against it. The
views themselves are described in ``views/README.rst`` and
:doc:`integration`.

Release 1.0
-----------

Release 1.0 is the layout of the clean build (``runs/signoff_clean.rst``).

============================= =================================================
item                          value
============================= =================================================
version                       1.0
release commit                ``d2e55df``
figures, recording run        ``42ae050``, ``runs/signoff_clean.rst``
release run                   ``42ae050``, ``runs/release_1.0.rst``
rebuild from an empty folder  ``d2e55df``, ``runs/release_reproduction.rst``
============================= =================================================

The release run gave::

  signoff run signoff/elara_adi.toml -j 14 --release --out build/signoff/release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

Between ``42ae050`` and the release commit only records, documents and a
comment in the Makefile changed, so the release commit builds the
signed-off layout. It was built again from an empty build folder, which
gave the same DEF and netlist byte for byte, and ``make signoff
SIGNOFF_FLAGS=--release`` passed in 3 hours 34 minutes with the same
verdict line (at ``-j 8``).

============================== =================================================
figure                         value
============================== =================================================
setup slack, SS / TT / FF      +33.9 / +148.9 / +209.1 ps (``func``)
hold slack, SS / TT / FF       +23.6 / +22.2 / +12.4 ps (``func``), FF hold
                               +12.4 ps in ``shift``
clock latency and skew         320.4 ps at SS, 52.3 ps
placed cells                   54,582
wire length                    342,120 um
power (TT, workload)           97.01 mW (estimate)
static IR drop                 0.92% (estimate)
coverage                       99.5% of lines, 99.3% of branches
============================== =================================================

Power, IR drop and every SRAM path rest on the macros' abstract,
typical-only models, so they are estimates. Release 1.0 is the first
release, so nothing is listed as changed.

The checksums below come from the empty-folder reproduction of ``d2e55df``
(``runs/release_reproduction.rst``), and the GDS checksum is normalised as
described under `GDS checksum`_. The ten views equal the ones committed at
``d2e55df``. A build of ``be1c65a`` over a kept build folder gave the same
checksum for every file in the table.

=============================================== ================================================================ ====================
file                                            SHA-256                                                          build
=============================================== ================================================================ ====================
``build/flow/final/elara_adi.def``              1d2ed1c680c864e18d6a720879907030cb7fbd03d9ca9d475a600949b9346748 empty-folder d2e55df
``build/flow/final/elara_adi.v``                36ebb8068bcf4a838e35921f1536892abc7a0cdac44bbd509cdb0b192fa74e34 empty-folder d2e55df
``build/flow/final/elara_adi.gds`` (normalised) 3745798838fb9e3913b7d96c8c60fe774e76a931216740eae1df5efbd6a2544f empty-folder d2e55df
``build/views/elara_adi.lef``                   16ebb43adf243df53a0b78c9f366be947b7271cd442a42ba06930a6ceb79d8bb empty-folder d2e55df
``build/views/elara_adi_SS.lib``                4b1fa88b92ef622d1a7c6a314b8f28db8b426159c02f0f8f4ad659dcd0357719 empty-folder d2e55df
``build/views/elara_adi_TT.lib``                3096b2562cb1aec806e01ad2ef2afad44424897aea9a97004968c2532f17dc9d empty-folder d2e55df
``build/views/elara_adi_FF.lib``                d2a315c452ba2fd508058e41e09857bbde4e06b5b3855ded6c228da8c4c1d8a0 empty-folder d2e55df
``build/views/elara_adi.func.SS.sdc``           2c60796673e1788b6c44b8657308e68e878ee28a2f0c45ec39ca891ef398cea1 empty-folder d2e55df
``build/views/elara_adi.func.TT.sdc``           3b1435a2dd74075a9da1bc7a403cadc924119f4387a43e92b28bb22dcd195507 empty-folder d2e55df
``build/views/elara_adi.func.FF.sdc``           2fb837a7dbad00dccb1a73ace7a7a3e6957427a9eb363c01d055a6798d5f42f5 empty-folder d2e55df
``build/views/elara_adi.shift.SS.sdc``          5861675457a067ec1e814a654e545f70362a5af6d08ed8ba32728c92a9ac9efc empty-folder d2e55df
``build/views/elara_adi.shift.TT.sdc``          96c04253a008e6c523a18cf4075d1e615ff98c041052a6489479163a9c9a049a empty-folder d2e55df
``build/views/elara_adi.shift.FF.sdc``          030554b7353322cb0722ea63c898f4bc2a6cee8a8f5ee12f3df40652c22c9eca empty-folder d2e55df
=============================================== ================================================================ ====================

Release 1.0.1
-------------

Release 1.0.1 keeps the layout of 1.0 and replaces its timing models.

============================= =================================================
item                          value
============================= =================================================
version                       1.0.1
release commit                ``cd5c97d``
figures, release run          ``cd5c97d``, ``runs/release_1.0.1.rst``
============================= =================================================

A fresh clone of ``cd5c97d`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 3 hours 29 minutes at 8 threads and gave::

  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

The figures are those of 1.0 (table above), because the layout is the same.
Its DEF and netlist are equal byte for byte to those of the empty-folder
rebuild of 1.0, and its GDS apart from its time stamps. It changes the
following since 1.0:

- Timing models that a top can time from: a late and an early Liberty file
  a corner, fitted to the block's own extracted timing so that a top that
  reads them with the hand-off SDC and its derates gets every port figure of
  the block, with VDD and VSS as ``pg_pin`` (``scripts/liberty_model.py``,
  ``flow/be_model.tcl``). ``scripts/check_liberty.py`` now judges them as a
  top reads them, in a window of 1 ps optimism and 10 ps pessimism, and
  checks their pins against the abstract.
- Corrected documents, this release record with ``scripts/gds_digest.py``
  and its test (``tests/gds/run.sh``), and ``scripts/hold_cells.py``, which
  counts the hold-repair cells of a final netlist by the class of path they
  repair (``make hold-cells``).
- An ECO round that copies its input now gives the copy the current time,
  so the next ``make`` does not run the round again.
- ``be1c65a``: the ECO stage's closing checks (markers, moved cells, open
  supply pins) are procs in ``flow/eco_checks.tcl``, each seen to fail on a
  bad input (``tests/eco/run.sh``). A missing DRC report or a report line of
  an unknown form is now an error rather than zero markers. Built over a
  kept folder, it gave the layout and views of 1.0 unchanged.
- ``cbdfc9e``: equivalence proofs of the forward stage's gate-reset mutant
  at stages 1 to 6 (``make equiv``). Neither the RTL nor the layout
  changes.

The checksums come from that empty-folder build of ``cd5c97d``. The LEF and
the six hand-off SDCs are those of 1.0.

=============================================== ================================================================ ====================
file                                            SHA-256                                                          build
=============================================== ================================================================ ====================
``build/flow/final/elara_adi.def``              1d2ed1c680c864e18d6a720879907030cb7fbd03d9ca9d475a600949b9346748 empty-folder cd5c97d
``build/flow/final/elara_adi.v``                36ebb8068bcf4a838e35921f1536892abc7a0cdac44bbd509cdb0b192fa74e34 empty-folder cd5c97d
``build/flow/final/elara_adi.gds`` (normalised) 3745798838fb9e3913b7d96c8c60fe774e76a931216740eae1df5efbd6a2544f empty-folder cd5c97d
``build/views/elara_adi.lef``                   16ebb43adf243df53a0b78c9f366be947b7271cd442a42ba06930a6ceb79d8bb empty-folder cd5c97d
``build/views/elara_adi_SS_late.lib``           d7b75365a90efe3a07129eeaa6c5d07be0204195b38673503537321ec639fefa empty-folder cd5c97d
``build/views/elara_adi_SS_early.lib``          915e122ab821af644b2c7b71855b072e9458a8a4c507701c204f51f94e6b9d3b empty-folder cd5c97d
``build/views/elara_adi_TT_late.lib``           0d97cb80267412830b1e4c1be038cd34341b068163bc21abed89e8ba60fe21db empty-folder cd5c97d
``build/views/elara_adi_TT_early.lib``          7a40b2e50e1d1316f1e63ca3002ac44141a5f25d62ccac78512a32a9424cb9ac empty-folder cd5c97d
``build/views/elara_adi_FF_late.lib``           574504770ef009cf231a2f379d9589beb491eba5b6052471f1514f413cedfff9 empty-folder cd5c97d
``build/views/elara_adi_FF_early.lib``          a974e5775711cae8d53def6fe8c2279150bc38e6af6a5d1aed669a65c86d1f10 empty-folder cd5c97d
``build/views/elara_adi.func.SS.sdc``           2c60796673e1788b6c44b8657308e68e878ee28a2f0c45ec39ca891ef398cea1 empty-folder cd5c97d
``build/views/elara_adi.func.TT.sdc``           3b1435a2dd74075a9da1bc7a403cadc924119f4387a43e92b28bb22dcd195507 empty-folder cd5c97d
``build/views/elara_adi.func.FF.sdc``           2fb837a7dbad00dccb1a73ace7a7a3e6957427a9eb363c01d055a6798d5f42f5 empty-folder cd5c97d
``build/views/elara_adi.shift.SS.sdc``          5861675457a067ec1e814a654e545f70362a5af6d08ed8ba32728c92a9ac9efc empty-folder cd5c97d
``build/views/elara_adi.shift.TT.sdc``          96c04253a008e6c523a18cf4075d1e615ff98c041052a6489479163a9c9a049a empty-folder cd5c97d
``build/views/elara_adi.shift.FF.sdc``          030554b7353322cb0722ea63c898f4bc2a6cee8a8f5ee12f3df40652c22c9eca empty-folder cd5c97d
=============================================== ================================================================ ====================

Release 1.1
-----------

Release 1.1 is the clock tree and hold repair of ``runs/clock_tree_trials.rst``,
with a new layout.

============================= =================================================
item                          value
============================= =================================================
version                       1.1
release commit                ``e7b4904``
figures, release run          ``runs/release_1.1.rst``
============================= =================================================

The layout was built in one empty folder: a fresh clone of ``b6def56`` ran
every stage through the fill at 8 threads, and the ECO stage of
``657085e``, whose route attempts run in sessions of their own, ran in the
same folder. The release commit has the flow of ``657085e`` (its later flow
commit ``efef50e`` is reverted by ``ddb9a7f``), so over that folder it ran
no stage again, and both sign-off runs judged that build::

  signoff run signoff/elara_adi.toml -j 6 --record
  SIGNOFF PASS elara_adi: 30 passed; not applicable: frozen, antenna, levels, record
  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

It changes the following since 1.0.1:

- The clock tree of ``core_clk``: clock gates moved onto their registers,
  the free registers behind 19 roots of their own, a BUFx12 beside each
  SRAM as a sink of the same tree, CTS without its latency balancer, leaf
  buffers sized to their registers, and the domains balanced by measurement
  with delay cells behind the gates (``flow/be_cts.tcl``,
  ``doc/plan.rst``). The SRAMs are clocked about 25 ps early on purpose
  (``doc/constraints.rst``).
- Hold repair with the HB delay cells, 10 ps more hold margin at the SRAM
  inputs in the global-route repair, and a second global-route hold round
  (``flow/be_setup.tcl``, ``flow/be_grt.tcl``).
- The ECO stage routes each attempt in a new OpenROAD session
  (``flow/be_eco_route.tcl``).
- New views: the models and hand-off SDCs carry 1.1's clock
  (``views/README.rst``); the abstract is 1.0's byte for byte.

Hold-repair cells fell from 3,941 to 2,208, placed cells from 54,582 to
53,204, the skew from 52.3 to 43.7 ps and the power from 97.01 to 96.30 mW
(estimate). The goals that this release missed are listed in
``runs/release_1.1.rst``.

The checksums come from that build.

=============================================== ================================================================ ====================
file                                            SHA-256                                                          build
=============================================== ================================================================ ====================
``build/flow/final/elara_adi.def``              81f27702fe043053248e5604a40af3c1cbbf137c31fe92a0bea8e8e0e92ff0b7 release 1.1 build
``build/flow/final/elara_adi.v``                1d26d875a5b92c4f0aa92e269f147c59a405ab57de5d5b64d31f8a3181bfa692 release 1.1 build
``build/flow/final/elara_adi.gds`` (normalised) 186f9bbfa9755adff6fb8f49f4148c12e85f7d40ecf0922d6262c178a002694f release 1.1 build
``build/views/elara_adi.lef``                   16ebb43adf243df53a0b78c9f366be947b7271cd442a42ba06930a6ceb79d8bb release 1.1 build
``build/views/elara_adi_SS_early.lib``          3cf025f3e2cc6c18833faed320f52282cfb08db9316c087dad8f53cd72ac8c8e release 1.1 build
``build/views/elara_adi_SS_late.lib``           d2861b4c39b98a55850d247a98cfd6b55deb8b9ae9fa4e344165f98d45953df7 release 1.1 build
``build/views/elara_adi_TT_early.lib``          4a3b6a29e1d28b15973dd42bcf74d6006d452e6c3de5f587a6b0e3444e69a8ee release 1.1 build
``build/views/elara_adi_TT_late.lib``           f67c44d6a914fe3b4109933683bd3500a2d01f3f90881737815906b2919c1b97 release 1.1 build
``build/views/elara_adi_FF_early.lib``          23234680e6b843e7d0881a12662aebc241d029b741575dbd9ef7e2b0501f6f0a release 1.1 build
``build/views/elara_adi_FF_late.lib``           215ba45798feeb8251689e430c3e390dc9c3db543538ef2efc33d249fadc1cfc release 1.1 build
``build/views/elara_adi.func.SS.sdc``           b4127ac0381a38c887e6f92e8cb653d461fdc1ca768d26603c78ac5f3b33a804 release 1.1 build
``build/views/elara_adi.func.TT.sdc``           6fb0df61a6117f51d91e019a7c29af983cf4efc3d544009781fa05150fcadf50 release 1.1 build
``build/views/elara_adi.func.FF.sdc``           2483b08be4c6109daa20f9d4190e26ec9572d72de8e0b509eb91c36157697344 release 1.1 build
``build/views/elara_adi.shift.SS.sdc``          2dbc625252c29ba1c67742b0a7b2ffc8e889ed5033337ac3b6df42ba39193fff release 1.1 build
``build/views/elara_adi.shift.TT.sdc``          e238da68cbf8fd644be26e98e14fd8864c24c52aa0a80ac0ed2acabe59d0a5e2 release 1.1 build
``build/views/elara_adi.shift.FF.sdc``          3cf6e22ea333b0ef3c512809718e004c1a3282e1f56cfd05056148fb4080aea2 release 1.1 build
=============================================== ================================================================ ====================

Release 1.2
-----------

Release 1.2 is the repair of the three faults in the flush handshake and
the resets (``runs/function_repair.rst``; ``doc/design_review.rst``, FR-1
to FR-6), with a new layout. The estimate and skew goals that earlier 1.2
work set (``runs/estimates_1.2_first.rst``, ``runs/build_1.2_first.rst``)
are not part of it.

============================= =================================================
item                          value
============================= =================================================
version                       1.2
release commit                ``ad7573c``
figures, record run           ``runs/function_repair.rst``
release run                   ``runs/release_1.2.rst``
============================= =================================================

The layout was built in one folder at 8 threads: a clone ran every stage
through the fill from an empty folder, and the ECO stage of ``77a23a8`` ran
in the same folder from that fill. At ``77a23a8`` make found the stamps of
every earlier stage equal by content to their inputs, so it ran only the
ECO stage and those after it. The release has not been rebuilt from an
empty folder. The record run on that build gave::

  signoff run signoff/elara_adi.toml -j 8 --record
  SIGNOFF PASS elara_adi: 30 passed; not applicable: frozen, antenna, levels, record

and the release run on the release commit, over the same build::

  signoff run signoff/elara_adi.toml -j 8 --release
  SIGNOFF PASS elara_adi: 31 passed; not applicable: frozen, antenna, levels

It changes the following since 1.1:

- The RTL repair of FR-1 to FR-3 in ``elara_csr``, ``elara_control`` and
  ``elara_adi``, with its tests (``runs/function_repair.rst``), and the
  documents of the flush merge rule, FLUSH_BUSY and the resets
  (``doc/interface.rst``, ``doc/integration.rst``).
- Spare groups in the base layers (``doc/plan.rst``, Spare cells), and the
  frozen outline applied by ``flow/floorplan.tcl``.
- The ECO stage routes the whole die again in a round that repairs, repairs
  slew with a 10% margin and hold to 16 ps, the shift mode's hold in the
  functional round, and swaps the Vt of any driver left over a slew limit
  after its route (``flow/be_eco.tcl``, ``flow/be_eco_route.tcl``,
  ``flow/be_eco_swap.tcl``).
- New views, from the model writer that indexes checks and delays by input
  transition; the models and hand-off SDCs carry 1.2's clock
  (``views/README.rst``); the abstract is 1.0's byte for byte.

Against 1.1, setup at SS is +36.7 ps in place of +40.0 ps, hold at FF is
+13.0 ps in both, hold-repair cells rose from 2,208 to 2,914, standard
cells from 53,204 to 55,662 (1,822 of them spares) and the power from 96.30
to 96.33 mW (estimate).

The checksums come from that build.

=============================================== ================================================================ ====================
file                                            SHA-256                                                          build
=============================================== ================================================================ ====================
``build/flow/final/elara_adi.def``              4224105f2e3568ab5e11f4dd00d2f96b81b510440a953b170d94c77b570c8510 repaired RTL build
``build/flow/final/elara_adi.v``                1c3d4ceefe37ce45b371fc839068581913c1e511f77fb222558c431eae853f17 repaired RTL build
``build/flow/final/elara_adi.gds`` (normalised) 853c77ff64a7cada68329a806ad15d3bac4533399ce4e3c9e5a4f46f9d5bb3f2 repaired RTL build
``build/views/elara_adi.lef``                   16ebb43adf243df53a0b78c9f366be947b7271cd442a42ba06930a6ceb79d8bb repaired RTL build
``build/views/elara_adi_SS_early.lib``          d2fd985e6de74ee9a03457d2589c6f204a5644d3b6a4d12c14379a1b8a096691 repaired RTL build
``build/views/elara_adi_SS_late.lib``           b955b8a3792569243f6537913f793cf35db37da0014c39410093d5333f7ba6b6 repaired RTL build
``build/views/elara_adi_TT_early.lib``          ca7f3e2d6e765a34b558725136e0e88556ef88f2b43763e46ead5470d9eb7e7a repaired RTL build
``build/views/elara_adi_TT_late.lib``           375c211779d0b723b61e6329b3a053daa8d4dd7b4527a999364ebedfef87e956 repaired RTL build
``build/views/elara_adi_FF_early.lib``          e403ace5e8137f2eef7a846d4d7c11be73afd17d38fa16de75f6b9091a068a42 repaired RTL build
``build/views/elara_adi_FF_late.lib``           499ea3464ef070e5694dfa6c0a9b1e764fc7290b3492f817ecef65ba212d5992 repaired RTL build
``build/views/elara_adi.func.SS.sdc``           6799b44a057bf2817c379d86fa29562a6ec243e47075dbe09200a89feb9b734e repaired RTL build
``build/views/elara_adi.func.TT.sdc``           dca2faf0e70e7770e0a57b1b2cb77dc8eaacb5bd5e9270efb55ebcd9218b197f repaired RTL build
``build/views/elara_adi.func.FF.sdc``           6e05abad96eaf9a305c1edfb49bd7a2868aa4c1b80891a7c0da269ef5cb6e547 repaired RTL build
``build/views/elara_adi.shift.SS.sdc``          7bd8c1c755fef23bdcf2c78f3579bb85c5475bea3dea985f8c7de918cd3ba256 repaired RTL build
``build/views/elara_adi.shift.TT.sdc``          417959184838d02d7fa81669e39bb4e4a2e8459fc243a4679698d8c3e8b1afa7 repaired RTL build
``build/views/elara_adi.shift.FF.sdc``          21ae35f07e368b6d79f69485658dd697b40c18b25f87b6e0087ab0c428754569 repaired RTL build
=============================================== ================================================================ ====================

Known faults of releases 1.0 to 1.1
-----------------------------------

The RTL of releases 1.0, 1.0.1 and 1.1 has three faults in the flush
handshake and the resets (``doc/design_review.rst``, FR-1 to FR-3). They
are repaired from commit ``7318fd2`` on, and release 1.2 holds the
repair.

- A FLUSH written while the previous flush's acknowledge is on its way back
  is lost. FLUSH_BUSY falls without it, the partial tile is never closed
  and STOPPED does not rise. Software avoids it by writing FLUSH only after
  STATUS has read FLUSH_BUSY = 0.
- With both resets at their minimum lengths, and the core reset ending
  before the APB reset has cleared ENABLE on ``pclk``, the core runs a
  batch on the ENABLE and SETUP from before the reset. A chip avoids it by
  holding ``rst_n`` low until at least four ``pclk`` cycles after
  ``presetn`` falls.
- A core reset during a flush acknowledge can make the next FLUSH end
  before the core carries it out, with the same result as the first fault,
  even where software waits for FLUSH_BUSY = 0. It is avoided only by not
  resetting the core while FLUSH_BUSY is 1.

Rebuilding a release
--------------------

A release is rebuilt from its commit in an empty build folder, with the
tools listed in the README::

  git clone <repository> elara-adi
  cd elara-adi
  git checkout <release commit>
  make signoff SIGNOFF_FLAGS=--release

``build/`` must not exist or must be empty (it may be a link to an empty
folder), because a kept folder only reruns the stages whose inputs changed.
Every stage then runs at 8 threads, and the build ends with the release run,
which must print the release's ``SIGNOFF PASS`` line. The checksums are
taken with ``sha256sum`` for every file but the GDS::

  sha256sum build/flow/final/elara_adi.def build/flow/final/elara_adi.v build/views/*.lef build/views/*.lib build/views/*.sdc
  python3 scripts/gds_digest.py build/flow/final/elara_adi.gds

Release 1.0 predates ``scripts/gds_digest.py``, so its GDS is checked with
the script of a later commit.

GDS checksum
------------

The GDS writer stamps the library (``BGNLIB``) and every structure
(``BGNSTR``) with the time of writing, as 12 two-byte fields of modification
and access date. Two builds of the same layout therefore differ in those
bytes, and a plain ``sha256sum`` of the GDS changes from build to build.
``scripts/gds_digest.py`` reads the stream record by record, sets those 12
fields to zero and hashes the stream with every other record as it is. It
prints no digest for a stream that is cut short, has a bad record length,
lacks ``ENDLIB`` or has bytes after it, and exits with 2 instead.

To find where two layouts part, ``--compare A B`` reports the two as equal
apart from their dates (exit 0) or names the first record that differs by
index and type, for example ``record 9 (XY)`` (exit 1).

``tests/gds/run.sh`` (in ``make unit-tests``) builds small streams and
checks that dates leave the digest unchanged, that a moved point changes
it, and that the bad streams are refused.
