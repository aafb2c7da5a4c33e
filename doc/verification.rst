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
never use. The generator checks every clean line against float64, normwise
and componentwise (see below), and stops on a line outside either bound. It
also stops if a clean line raises a flag. To rebuild the cases:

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

Accuracy against float64
^^^^^^^^^^^^^^^^^^^^^^^^

The bench holds the RTL to the model bit for bit, so these bounds judge the
model's arithmetic, not the RTL. The normwise bound is the one in the
docstring of ``model/elara_model.py``,
``|d - A x|_inf <= 2^-19 (|A|_inf |x|_inf + |d|_inf)``. It says little about the
small components of x, so every row and every component is also held to its
own bound, with u = 2^-24:

.. code-block:: text

   (1)  |d - A x|_i         <= 5u (|A| |x| + |d|)_i
   (2)  |x_i - x64_i|       <= (5u + 2^-48) (|A^-1| (|A| |x| + |d|))_i

Here x is the model's FP32 solution, x64 the float64 Thomas solution, and the
absolute values are taken entry by entry. ``componentwise_errors`` in the
model evaluates both in float64, with A^-1 from ``numpy.linalg.inv``.

The constant comes from the order of operations in :doc:`arithmetic`. Each
multiply-add and product rounds once, so its result is the exact value times
(1 + delta) with abs(delta) <= u, provided that nothing is flushed to zero or
overflows. The reciprocal is within 0.515 ulp, so r = (1 + rho) / m with
abs(rho) <= 1.03u. We write row i of the forward and back passes with these
factors (delta_m for the pivot, delta_e for the update, delta_c and delta_d for
c' and d', delta_x for x) and eliminate d'(i-1) with
d'(i-1) = c'(i-1) x(i) + x(i-1) / (1 + delta_x(i-1)). The residual of row i is
then exactly

.. code-block:: text

   d_i (1 - beta) + b_i x_i (alpha - 1) + a_i x_(i-1) (beta' - 1)
       + c_i x_(i+1) (gamma - 1) - a_i c'_(i-1) x_i (alpha - beta)

   alpha = (1 + delta_m) / ((1 + delta_x) (1 + rho))     abs(alpha - 1) <= 3.03u
   beta  = (1 + delta_e) (1 + delta_d)                   abs(beta - 1)  <= 2u
   beta' = beta / (1 + delta_x(i-1))                     abs(beta' - 1) <= 3u
   gamma = 1 + delta_c                                   abs(gamma - 1) <= u

to first order. The clean lines are dominant by two, abs(b) >= 2 (abs(a) +
abs(c)), and the check asserts this before it applies the bound. Dominance
keeps abs(c') <= 1/2 and gives abs(a_i) <= abs(b_i) / 2, so
the last term is at most 5.03u abs(b_i x_i) / 4. The coefficient of
abs(b_i x_i) is then 4.29u and every other coefficient is smaller, so the
componentwise backward error is at most 4.3u. Row 0 and row n-1 lose terms
and come out lower (3.0u). We check with 5u, which leaves room for the
second-order terms and for the float64 evaluation of the residual.

Bound (2) follows from (1), because the exact solution differs from x by
A^-1 (d - A x). The 2^-48 covers the errors of the float64 solve and of the
float64 inverse, which are a few units of 2^-53 relative to the same scale.
A line in which some intermediate underflows or overflows falls outside the
derivation, and the check then fails instead of passing.

``python3 model/gen_cases.py --out build/cases_regen`` printed these worst
values over the lines that it checks. Every file that it wrote was identical
to the committed one.

============= ======= ==================== ======================== =============
case          checked normwise residual    componentwise backward   forward ratio
============= ======= ==================== ======================== =============
``w32``       192     4.75e-08             1.01e-07                 0.291
``n1``        256     4.23e-08             4.23e-08                 0.142
``n2``        128     5.80e-08             7.46e-08                 0.226
``n3``        64      5.80e-08             7.15e-08                 0.200
``n5``        80      4.67e-08             7.56e-08                 0.242
``n31``       64      3.25e-08             8.34e-08                 0.247
``n32``       128     4.17e-08             1.02e-07                 0.277
``special6``  56      4.30e-08             7.86e-08                 0.224
``special32`` 55      3.86e-08             9.28e-08                 0.289
``errors6``   224     5.35e-08             9.24e-08                 0.286
``backsub8``  64      3.04e-08             8.50e-08                 0.209
``order4``    56      4.50e-08             7.54e-08                 0.205
============= ======= ==================== ======================== =============

The bounds are 1.91e-06 (normwise), 2.98e-07 (componentwise backward) and 1
(forward ratio, the worst error over its bound). The worst backward error is
1.7u, against the 4.3u of the derivation. The ``cancel32`` lines and the
special lines are not dominant and are not checked against float64, so their
model results rest on the unit tests of :doc:`arithmetic` alone.

``model/check_cases.py`` repeats both checks on the committed files, on the
lines that the generator checks. ``tests/model/run.sh`` runs it on every case,
which must pass, and then on ``bad_componentwise``, which must fail. That case
is line 0 of ``n5`` with its smallest component, x(4), moved by 64 ulps. Its
normwise residual of 1.6e-08 is well inside 2^-19, and its componentwise
backward error of 1.57e-06 is five times over 5u, so only the new check sees
it. The generator writes the case and asserts both facts.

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
``resets_together`` Bring-up with both resets at their minimum lengths and a beat       DR-3, second
                    offered from power-up, then both resets at their minimum lengths    review 6,
                    in a running ``order4`` job, ``presetn`` leading by 0 to 28 ns.     FR-2
                    No beat may be taken until ENABLE is written, and SETUP then
                    ENABLE must be accepted. Both resets at their minimum lengths
                    from four random states. The
                    core reset stepped cycle by cycle across the ENABLE crossing and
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
``races``           A second FLUSH written 2 to 9 ``pclk`` edges after the first, with  DR-4, FR-1,
                    the next batch offered. Every batch begun before the second write   FR-3
                    must leave closed without another FLUSH, and FLUSH_BUSY must stay
                    1 until it does. The same at 3 to 5 edges with a core reset across
                    the first flush's acknowledge. Then
                    ERROR cleared one to three times in a row, at random phases, while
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
fail. Its own proof of an unobservable mutant starts from zeros and stops
after about a minute, so a fault that only an invariant hides stays a
survivor. The last whole sign-off run (its mutants folder is
``build/signoff/elara_adi/mutants``) caught 29 of 30 and 20 of 20, and left
mutant 30, the NaN test on operand a of the back-substitution multiply-add.
Three more faults survived an earlier draw. We answer all four with a formal
equivalence check of the mutated unit against the original, and one more
fault with an argument.

Equivalence proofs
^^^^^^^^^^^^^^^^^^

``tests/equiv/run.sh`` runs every proof of the table below, or those named on
its command line. For each one it copies ``rtl/`` to ``build/equiv/NAME/``,
applies the fault's patch there, and builds a miter with
``tests/equiv/prepare.py``. That script reads the original and the mutated
unit with ``read_slang``, flattens both, and instantiates them in the proof's
miter. The miter drives both copies with the same inputs, assumes what the
rest of the block guarantees, and compares the outputs. SBY then proves it
with ABC (``scorr``, then ``pdr``), or for the ``_state`` rows by
k-induction of depth 14 (``smtbmc`` with Yices). The script fails on any
verdict other than the expected one, a time-out included (1800 s a proof,
``EQUIV_TIMEOUT`` to change it). ``EQUIV_JOBS`` runs that many proofs side by
side, each on one thread, and ``make equiv`` sets it to the thread count of
the flow. The patches of the faults are in ``tests/equiv/mutants/``.

A few things about the miters are not obvious:

- The kit's ICG is replaced by ``tests/equiv/clock_gate.sv``, an AND of the
  clock and the enable, and ``prepare.py`` moves every register behind such a
  gate onto the clock with the gate's enable. The ICG's latch holds the
  enable through the high phase, so for an enable from flops of the same
  clock this loads the register in exactly the cycles where the ICG does.
  ``prepare.py`` stops on a register with any other kind of clock.
- Both copies start from zeros, and the outputs are compared only once the
  reset has been applied for two cycles. Every register of the original is
  cleared or loaded during the reset, so its state after the reset does not
  depend on the start, and a register that the mutant keeps through the reset
  is compared against a value that the inputs choose freely.
- The reset is assumed to last at least two cycles whenever it is applied.
  The port requires eight, and the synchronizer passes that on.
- The RTL's own assertions are removed from both copies. What a miter needs
  of the inputs, it states itself.
- Instances can be cut out: the corner-turn banks, and in the ``_cut``
  proofs the forward pipe's five arithmetic units. Their outputs become one
  free input that both copies share, and every input pin of the two copies'
  instances is compared in every cycle, so the cut instances would
  behave alike. A cut unit's ``out_valid`` is assumed to be its ``in_valid``
  delayed by its latency and cleared by its reset, which ``nan_rules`` proves.
- ``store_fill`` replaces the mutant's ``tile_rows`` by the original's, which
  ``store_fill_rows`` proves equal in every cycle. This is what lets the
  second proof compare the copies without the invariant behind the first.
- The ``_state`` rows cut out every instance of the combinational arithmetic
  modules (Booth multiplier, carry-save tree, prefix adder, leading-zero
  count and the reciprocal table) as functions. The original's instance
  gets free outputs, and the mutant's twin takes the same outputs in every
  cycle where its inputs equal the original's, and free ones otherwise. A
  combinational module gives equal outputs for equal inputs, so no behaviour
  of the pair is lost, and the solver never has to show two multipliers
  equal. ``prepare.py`` refuses a listed module that holds a register or a
  writable memory (``functions_refused``).
- The same rows bring out the per-line state of both copies. The miter sets
  a line's ``written`` bit when the original's first result for the line
  comes out, and asserts that both copies then hold the same state for it,
  and that the bit is set ten cycles after any beat of the line. It also
  assumes that a later beat of a line enters only when the line is written
  or its first beat came eight or nine cycles before. On every trace where
  those assertions hold, this is the ingress rule itself, so it narrows
  nothing. The rule then spans fourteen cycles, which makes the whole
  property inductive at that depth.

Every proof has a control, a patch in ``tests/cases/equiv_*.patch`` that
makes the unit differ, and the same miter must fail on it. The times in the
table are from one run of the first rows on this copy, in two lists side by
side, and ``store_fill_drain_control`` was added later and timed alone. The
``_state`` rows are timed in the last run of the whole script, with four
proofs side by side (``EQUIV_JOBS=4``) beside two layout runs. That run
followed the last change to ``prepare.py`` and the miters, gave every row
its expected verdict, and took about 30 minutes. Its rows took from 1 to
958 s there, ``forward_stage5_state`` the longest.

=============================== ============================================= =========================================================== ======= =====
proof                           fault and unit                                compared, and assumed of the inputs                          result  s
=============================== ============================================= =========================================================== ======= =====
``fma_nan_a``                   mutant 30, the NaN test of operand a in       ``out_valid`` in every cycle, result and both flags while    PASS    22
                                ``nan_in`` stuck at 0, ``elara_fp_fma``       valid. Assumed: a valid NaN in a comes with a NaN in b.
``fma_nan_a_control``           the NaN test on operand b lost                as above                                                     FAIL    26
``nan_rules``                   none, the multiply-add, reciprocal and        ``out_valid`` is ``in_valid`` 3, 3 and 2 cycles later, and   PASS    40
                                multiplier alone                              a valid operation with a NaN operand gives 0x7FC00000 with
                                                                              its NaN flag
``nan_rules_control``           the NaN test on operand b lost                as above                                                     FAIL    45
``fifo_entry5``                 reset dropped from the gate of FIFO entry 5,  every output in every cycle but ``out_data`` and the FIFO    PASS    129
                                ``elara_corner_turn_fifo`` with the egress    word, the word while it is valid, ``out_data`` while
                                                                              ``out_valid``
``fifo_entry5_outside_reset``   as above                                      as above, and ``out_data`` in every cycle outside reset      PASS    120
``fifo_entry5_every_cycle``     as above                                      as above, and ``out_data`` in every cycle                    FAIL    10
``fifo_entry0``                 the same fault in entry 0                     as ``fifo_entry5``                                           PASS    24
``fifo_entry0_outside_reset``   as above                                      as ``fifo_entry5_outside_reset``                             FAIL    6
``fifo_entry_control``          entry 5 loads on every push                   as ``fifo_entry5``                                           FAIL    6
``forward_stage8``              reset inverted in the gate of forward stage   flags and ``busy`` in every cycle, ``result_valid``, and     PASS    164
                                8, ``elara_forward`` at 16 lines a batch      every result output while valid. Assumed: a line's first
                                                                              beat since the reset is point 0, and a later beat of the
                                                                              line enters at least 8 cycles after it.
``forward_stage8_cut``          as above, with the units cut out              as above                                                     PASS    6
``forward_stage7_cut``          the same fault in stage 7, units cut out      as above                                                     PASS    11
``forward_cut_control``         stage 3 loads only in reset, units cut out    as above                                                     FAIL    12
``forward_stage_control``       stage 3 loads only in reset                   as above                                                     FAIL    649
``forward_stage1_state``        the fault in stage 1, functions cut,          as above, and the state of each line once written. The       PASS    743
                                per-line state compared                       ingress rule is also stated over the last ten cycles.
``forward_stage2_state``        the same in stage 2                           as ``forward_stage1_state``                                  PASS    470
``forward_stage3_state``        the same in stage 3                           as ``forward_stage1_state``                                  PASS    766
``forward_stage4_state``        the same in stage 4                           as ``forward_stage1_state``                                  PASS    817
``forward_stage5_state``        the same in stage 5                           as ``forward_stage1_state``                                  PASS    958
``forward_stage6_state``        the same in stage 6                           as ``forward_stage1_state``                                  PASS    665
``forward_state_control``       stage 3 loads only in reset                   as ``forward_stage1_state``                                  FAIL    18
``functions_refused``           none, the multiplier unit listed as a         the miter is not built, because the unit holds registers    REFUSED 1
                                function
``store_fill_rows``             STORE_FILL's case match stuck at 1 in the     ``tile_rows`` of both stores in every cycle. Assumed: room   PASS    5
                                logic of ``tile_rows``, ``elara_corner_turn`` before a batch begins, an end only for an open batch, at
                                at 16 lines a batch                           most two open, a flush only with no batch open but one
                                                                              ending, writes inside a batch and a line, LINE_LEN 1 to 32
                                                                              and SETUP unchanged unless the corner turn is empty, a pop
                                                                              only of a valid word.
``store_fill``                  as above                                      every output and every bank pin in every cycle               PASS    9
``store_fill_drain_control``    a drain takes the other store's row count     as ``store_fill``                                            FAIL    21
``store_fill_control``          a full tile closes with 0 rows                as ``store_fill_rows``                                       FAIL    5
=============================== ============================================= =========================================================== ======= =====

The patches give each fault as source text, because the draw that left the
last three is no longer on record, and the mutant check changes one bit of a
netlist cell instead. For the FIFO and the forward pipe the draw's index is
unknown. We prove entries 0 and 5 of the FIFO, and all eight stages of the
forward pipe's stage loop (``gen_stage``), one of which the draw hit. For
STORE_FILL the patch loads ``tile_rows`` on every ``fill_close`` in any state,
which covers every way that the stuck case match can act on ``tile_rows``. The
stuck match cannot be in the logic of ``store_state``, because a store in
READY would then never drain and every run would fail.

What the proofs leave open:

- Forward stages 1 to 6 are proved only with the function cuts and the
  state invariants. Their registers feed the arithmetic units, which load
  them during a reset, so the copies' units hold different values after it
  until the next valid beat, and the cut proofs (which need the units' pins
  equal in every cycle) cannot be used. Without the function cuts the proof
  must carry through the multipliers equalities that hold only while valid:
  ``forward_stage3`` timed out after 1500 s (``scorr`` then ``pdr``), and
  ABC run by hand on its model with ``scorr -F 4`` did not finish ``scorr``
  in 15 minutes. With the function cuts alone, ``pdr`` had not converged
  after 40 minutes, because it cannot reach the per-line state written long
  before. ``forward_stage3`` is kept out of the default run and can be
  started by name.
- The NaN rule on the multiply-add's inputs. Operand a is -c'(i) and operand
  b is x(i+1). A NaN c'(i) makes the pivot of point i+1 NaN, then its
  reciprocal, then d'(i+1), and x(i+1) is either d'(n-1) itself or a
  multiply-add with d'(i+1) as its addend. ``nan_rules`` proves each of these
  steps for the units, for every operand and not only the specials that
  ``tests/fp/run.sh`` tries. That the pipes route c'(i) into the pivot of
  point i+1, and d'(i+1) into x(i+1), is checked against the model in every
  bench run, but it is not proved.
- The back-substitution's use of the multiply-add's result while it is not
  valid. That happens only during a reset, into the x state and the output
  register. Each line's x state is seeded before it is read, and the output
  register's beat is not valid, so these loads never reach a port. This is
  argued, not proved.
- The rules assumed of the ingress for the forward pipe, and of the
  back-substitution, control block and egress for the corner turn. The
  corner turn's own assertions check most of the second set in every bench
  run, no assertion checks the first, and no proof covers either.
- ``out_data`` while ``out_valid`` is low. With entry 0's fault, ``out_data``
  shows after a reset what the entry held before it, until the first beat is
  taken. With entry 5's, ``out_data`` differs only inside a reset that comes
  while the read pointer is on the entry and the entry has not been written
  since the previous reset. The mutant check counts an output in every cycle,
  so by its rule these two faults are observable. :doc:`interface` gives
  ``out_data`` a meaning only with ``out_valid``, and both values are
  whatever the reset left, so no test from the specification can tell them
  apart.
- Only 16 lines a batch is proved for the forward pipe and the corner turn.

Argued without a proof
^^^^^^^^^^^^^^^^^^^^^^

The line-buffer read select loaded only while not reading is seen only at
8 lines a batch. At 16 lines a batch every back-substitution reads both
macros of a half, so every run with n above 1 fails. At 8 lines a batch there
is one macro a half, and the select is loaded with the right half in the idle
cycles that always separate the start of a batch from its first read, so the
fault is hidden there.

Limits of the bench
-------------------

These are not checked, or only loosely:

- The rule that a flag set in the cycle of a W1C clear survives is checked
  only for ZERO_PIVOT, at one phase of the locked clocks, in ``error_timing``.
- After an APB reset during an ENABLE or FLUSH write, the bench only requires
  that a repeated request gives one flushed tile. Whether the first request
  survived is left free.
- FLUSH_BUSY is required to be 1 while a flush is held up behind a stalled
  router and, in ``races``, until a tile owed to a second FLUSH has left.
  Its fall is bounded only loosely, to two STATUS reads after the closed
  tile's first beat.
- The power-up case of ``resets_together`` shows the fault it guards against
  only from a start state with ENABLE at 1 and the APB reset synchronizer at
  0. The all-ones start of the gate-level runs does not reach it, and random
  starts reach it about one time in eight.
- The APB reset case in ``races`` takes a flush that waits for a begun batch
  as not yet begun by the core, so it must be withdrawn. :doc:`interface`
  does not define when the core begins a flush, and this reading is ours. A
  flush that the core is carrying out when the reset comes is too short to
  aim at.
- The bench does not measure latency, and the throughput figure is taken at
  the input.
