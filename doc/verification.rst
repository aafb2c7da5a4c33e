Verification
============

Elara-ADI is checked at its ports by one self-checking testbench,
``tb/elara_adi_tb.sv``, against vectors that the Python reference model writes
into ``tests/cases/``. The bench drives the west port and the APB port, plays
the router on the east port, and compares every output beat exactly with what
the model predicts. It is written from :doc:`interface` and :doc:`plan`, not
from the RTL.

Reference model
---------------

``model/elara_model.py`` solves each line with the FP32 units of
``model/elara_fp.py``, in the order that :doc:`arithmetic` gives, and collects
the ERROR bits that the line raises. It also models the corner turn: tiles of
32 job lines, both read orders, and the flush rule with +0 rows.

Lines are independent of one another and of ``BATCH_LINES``, so the model
works on job lines and the vectors hold no batch structure. Each case in
``tests/cases/`` has five files, all written by ``model/gen_cases.py``:

=================== ==========================================================
file                contents
=================== ==========================================================
``NAME.coef.hex``   {d, c, b, a} of point i of line l at word 32 l + i
``NAME.x.hex``      the model's x at the same addresses
``NAME.flags.hex``  ERROR bits of each line (bit 0 zero pivot, 1 overflow, 2 NaN)
``NAME.t1.hex``     output beats of the whole job, transposed, {last, data}
``NAME.t0.hex``     the same in row order
=================== ==========================================================

The clean lines are diagonally dominant at random scales from 2^-30 to 2^30,
and a(0) and c(n-1) hold NaN, infinity or large values, which the block must
never use. The generator checks every clean line against a float64 Thomas
solve and stops on a residual above the bound stated in the model's
docstring. It also stops if a clean line raises a flag. To rebuild the cases:

.. code-block:: sh

   python3 model/gen_cases.py

The special cases place one special value in each of the first eight lines
(``special6``) or in a few lines further in (``special32``). Most sit at the
last point of a line: a zero pivot, a NaN, an infinity, an overflow of d', a
NaN in a, and a subnormal pivot that is flushed to zero. Three more sit in
the middle of a line in ``special32``. An infinite c makes the next pivot
infinite while the points after it stay finite, a pivot built to cancel to
about 2^-132 must be flushed to zero, and a signalling NaN in b reaches the
pivot's multiply-add as its addend. They were added because results that turn
into NaN everywhere hide faults in the special-value paths. The zero pivots
that raise no NaN sit in batches without a NaN at 8 or 16 lines a batch, so
that a wrong NaN flag on them is not hidden by another line's.

Two more cases serve single checks. In ``cancel32`` the pivot m and the
update e of point 13 of every line cancel deeply against the product
a x c' (or a x d'). The generator picks b(13) and d(13) so that the leading one
of the multiply-add's 76-bit window lands on a chosen bit, walking from bit 23
to bit 47 over the lines for m and back down for e. This makes the
leading-zero count and the normalizing shift of both forward multiply-adds
take most of their values, which random lines never do, because their
cancellation seldom exceeds a bit or two. The window is the one described in
:doc:`arithmetic` (the product of the significands in bits 47:0). The lines
raise no flag. In ``errors6`` one line in eight raises a zero pivot, a NaN
or an overflow in turn, so consecutive batches raise different flag sets
at 8 and at 16 lines a batch.

``backsub8`` does for the back-substitution multiply-add what ``cancel32``
does for the forward ones. At points 5 and 2 of each line, a(i) and a(i+1)
are 0 and b(i) is a power of two, so c'(i) and d'(i) can be aimed against
x(i+1). Over the lines the window's leading one lands on every bit from 73
down to 0, and on an exact cancellation, whose result must be +0. In
``order4`` the lines come in groups of 16. Line 0 of a group makes a NaN at
x(n-2) (0 times infinity, with no flag in the forward pipe), and line 1, 2, 4
or 8 overflows at the same point. Back-substitution makes point n-2 of the
lines in order, so the NaN is always flagged first.

Testbench
---------

The bench reads ``BATCH_LINES`` from CONFIG and interleaves the lines of a case
itself, so one set of vectors serves B = 8 and 16. It keeps its own expected
queue of output beats. Whenever a batch begins (its first beat is accepted),
its lines are given rows of the tile being filled, and a tile is queued when
row 31 is given or when the bench requests a flush. Because stops, flushes
and resets move tile boundaries in ways that a fixed file cannot, the bench
packs the tiles itself from the model's x. Each time a case is loaded, the
bench first packs the whole job and compares it beat by beat with the model's
``.t1`` or ``.t0`` file, so that both packers must agree before any
simulation is judged.

The source never drops ``in_valid`` before the beat is taken, and once a batch
has begun it always sends the rest of it. It starts a new batch only while the
test allows it, so a test can stop at a batch boundary. Flushes are requested
only while no new batch can begin (the source is quiet or ENABLE is low at the
core), which makes the flushed tile known in advance.

``clk`` runs at ``+period_ns``. ``pclk`` runs a few parts per thousand slower
than 10 ns and starts at an irrational offset, so the phase between the clocks
drifts through every value within each run. The ``error_timing`` run is the
exception: it repeats trials from both resets and needs them to replay cycle
for cycle, so its ``pclk`` is locked to exactly eight ``clk`` periods. A watchdog ends every run after
400 us of simulated time, and every wait has its own limit.

Checks made in every run:

- every output beat, data and ``out_last``, equal to the expected queue, and
  no beat beyond it
- ``out_valid``, ``out_data`` and ``out_last`` held until the beat is taken
- ``in_ready`` low after the second rising edge of ``clk`` in a core reset,
  ``out_valid`` low after the third, and ``apb_pready`` low after the second
  rising edge of ``pclk`` in an APB reset
- no wait state on APB outside a reset
- the ERROR register equal to the OR of the flags of the lines begun, which is
  0 in every run but ``special``, ``races`` and ``error_timing``
- no batch beginning later than 16 cycles of ``clk`` after a write that
  clears ENABLE, or after an APB reset
- BATCH_COUNT, TILE_COUNT and STALL_COUNT equal to the bench's own counts once
  the block is idle

After a core reset with the input active, the bench cannot know the cycle
in which the core starts counting stalls again. It then stops comparing
STALL_COUNT until the input is quiet, reads the register as a base, and
compares the stalls counted from there on. The ``resets`` and
``resets_together`` runs make a job with a slow router follow each such
base, so that the comparison covers a nonzero count.

Runs
----

The runs are listed in ``design.json`` and run by
``signoff run signoff/elara_adi.toml --only lock,design,bench``.

=================== =================================================================== ==================
run                 what it checks                                                      covers
=================== =================================================================== ==================
``workload``        192 lines at n = 32, transposed, full stream, router always ready.  DR-1, DR-7
                    Prints ``FIGURE points_per_cycle`` (points accepted over the cycles
                    from the first to the last accepted beat), and gives the activity
                    for power.
``backpressure``    Random input gaps and a random router, at n = 32 transposed and     DR-1
                    n = 5 in row order. Then at n = 1, 2 and 32 the router is held
                    until both tiles are busy and the input has been refused for 200
                    cycles, and released. Two seeds.
``lengths``         LINE_LEN 1, 2, 3, 31 and 32 in both orders, reconfigured between    DR-1, DR-6, DR-7
                    jobs by the documented sequence. Every job is a full stream and
                    must run without an input stall. Row order at n = 1, 3 and 31 is
                    repeated with the router ready every other cycle, and so is
                    n = 32 transposed. A last job of 256 lines at n = 1 takes
                    BATCH_COUNT past 64.
``special``         The special cases one batch at a time. After each batch, ERROR must DR-4
                    equal the flags of that batch alone, a clear of one bit must leave
                    the others, and a full clear must read 0. The clean batches after
                    a special one must match exactly and raise nothing. Then
                    ``cancel32`` and ``backsub8`` the same way.
``csr``             Reset values, PSLVERR on read-only and unmapped addresses, byte     DR-2, DR-5,
                    address bits ignored, unused bits, LINE_LEN 0 and 33 refused,       second review 4
                    SETUP refused while running, a flush of an empty tile, a stop
                    while running with SETUP written in the next access, a partial
                    tile held until it is flushed, two merged flushes, and a flush
                    requested inside a batch.
``resets``          A core reset alone in mid-traffic, with the next job's first beat   DR-2, DR-3
                    offered and STATUS read in the first cycle after it. CORE_RESET
                    during a long core reset. An APB reset alone in mid-batch followed
                    at once by a SETUP write (refused) and an ENABLE write (refused),
                    then the restart sequence. An APB reset with the bus idle and an
                    ID read as the first access.
``resets_together`` Both resets at their minimum lengths from four random states. The   DR-3, second
                    core reset stepped cycle by cycle across the ENABLE crossing and    review 6
                    the FLUSH crossing, and the APB reset stepped across the FLUSH
                    crossing and across the rise of STOPPED at the end of a job. The
                    counters are checked after every step. Each reset alone with the
                    bus idle, then every register read back. Two seeds.
``review``          A full tile behind a stalled router keeps STOPPED at 0 and SETUP    second review
                    closed. Stops placed at stepped offsets around a batch boundary at  1, 3, 4, 5, 6
                    n = 1, each finished as whole batches and flushed. ENABLE dropped
                    and raised at once. ENABLE written early after an APB reset, with
                    a partial tile held. Overlapping resets around the ENABLE write,
                    after which the default SETUP must be used.
``races``           ERROR cleared one to three times in a row, at random phases, while  DR-4
                    ``errors6`` streams with gaps and a random router, for 40 rounds.
                    After each clear, ERROR must hold the flags of every batch that
                    began after the clear and that BATCH_COUNT shows ended, and no
                    flag that only batches ended before the clear raised. Then a
                    FLUSH waits behind a stalled router with both tiles full and one
                    batch short of the corner turn. FLUSH_BUSY must read 1 throughout,
                    and an APB reset must withdraw the request, so the partial tile is
                    held until a second FLUSH. This is done twice, with the reset
                    after 24 STATUS reads and right after the FLUSH write. Last, an
                    empty flush while both stores hold full tiles behind a stalled
                    router must leave those tiles as they are.
``error_timing``    With ``pclk`` locked to the core clock, a search over the start     DR-4
                    of an ``errors6`` batch finds the ``pclk`` edge that loads its only
                    ZERO_PIVOT. A W1C clear of ZERO_PIVOT on that edge and one edge
                    earlier must leave the flag set, and one edge later must clear it.
                    Then each ``order4`` group is started at 32 stepped core-cycle
                    offsets, and no ERROR read may show OVERFLOW without NAN.
=================== =================================================================== ==================

``scripts/batch_lines.py`` runs the workload at ``BATCH_LINES`` 8 and 16 and
checks that 12 is refused at elaboration (DR-8, second review 2). Verilator
takes ``-G`` only for the top module of a build, which for a simulation is the
testbench, so the script compiles a copy of the design's top with its default
changed, under ``build/tb/``. The refusal is checked on the design alone with
``-GBATCH_LINES=12``, beside a control build at 16 that must elaborate.

Mutants that the ports cannot show
----------------------------------

The mutant check draws single-bit faults in the RTL and expects a run to
fail. A few kinds change internal state that no port shows in any cycle, so
no test can catch them, and we answer them with an argument rather than a
test. One more shows only at one value of ``BATCH_LINES``.

========================================= ==============================================================
fault                                     why no port shows it
========================================= ==============================================================
the reset dropped from the enable of a    An entry is read only after a push has written it, so what it
corner-turn FIFO entry's clock gate       held before or during the reset never leaves. From the first
                                          reset edge the egress flops load entry 0 (the read select
                                          resets to it), and that entry is not the one changed.
the reset inverted in the enable of a     The stage then loads in every cycle outside reset and never in
forward-pipe stage's clock gate           reset. Everything that reads the stage is qualified by its
                                          valid bit or by a later one derived from it, and a valid
                                          stage was loaded from a valid one in both versions.
NaN detection on operand a of the         Operand a is -c'(i). If c'(i) is NaN, the pivot of point i+1
back-substitution multiply-add lost       is NaN, so d'(i+1) and x(i+1), operand b, are NaN as well, and
                                          the NaN test on b gives the same result and flag.
the line-buffer read select loaded only   At 16 lines a batch every back-substitution reads both macros
while not reading                         of a half, so every run with n above 1 fails. At 8 lines a
                                          batch there is one macro a half, and the select is loaded with
                                          the right half in the idle cycles that always separate the
                                          start of a batch from its first read, so the fault is hidden.
the case match of STORE_FILL stuck at 1   ``fill_close`` for a store is raised only while that store is
for ``fill_close`` in the corner turn     in FILL. A batch that fills row 31 is always in an open store,
                                          and a flush closes a store only after a batch has ended into
                                          it. The mutant's case item then fires only where the real one
                                          does. The proof needs an invariant over the allocation state,
                                          which the mutant check's bounded proof does not reach.
========================================= ==============================================================

Limits of the bench
-------------------

These are not checked, or only loosely:

- The rule that a flag set in the cycle of a W1C clear survives is checked
  only for ZERO_PIVOT, at one phase of the locked clocks, in ``error_timing``.
- After an APB reset during an ENABLE or FLUSH write, the bench only requires
  that a repeated request gives one flushed tile. Whether the first request
  survived is left free.
- FLUSH_BUSY is required to be 1 only while a flush is held up behind a
  stalled router. After an ordinary request it falls too soon to sample.
- The APB reset case in ``races`` takes a flush that waits for a begun batch
  as not yet begun by the core, so it must be withdrawn. :doc:`interface`
  does not define when the core begins a flush, and this reading is ours. A
  flush that the core is carrying out when the reset comes is too short to
  aim at.
- The bench does not measure latency, and the throughput figure is taken at
  the input.
