Elara-ADI arithmetic
====================

Both pipes compute in FP32 with three units: a fused multiply-add
(``elara_fp_fma``), a multiplier (``elara_fp_mul``) and a reciprocal
(``elara_fp_recip``). The format is IEEE 754 binary32 with round to nearest
even, but subnormals are not supported and the reciprocal is not correctly
rounded. The Python model in ``model/elara_fp.py`` implements the rules below
bit for bit (functions ``fma``, ``mul`` and ``recip``), and the RTL is checked
against it exactly, flags included.

Operands
--------

============ ============ ============================================
exponent     fraction     operand is taken as
============ ============ ============================================
0            any          zero, with its sign (subnormals are flushed)
1 to 254     any          normal number
255          0            infinity, with its sign
255          not 0        NaN
============ ============ ============================================

Rounding and range
------------------

The multiply-add and the multiplier round the exact result once, to a 24-bit
significand with the exponent unbounded, to nearest with ties to even. The
range is then applied to the rounded value. If its magnitude is below 2^-126,
the result is zero with the sign of the exact result. If it is 2^128 or more,
the result is infinity with that sign. For example, 2^-126 x (1 - 2^-25)
rounds up to 2^-126 and stays normal, while 2^-126 x (1 - 2^-23) becomes zero.

A result of exactly zero from terms of opposite sign is +0. In ``fma(a, b, c)``
with both a x b and c zero, the result is -0 only if both are -0. A product
of a zero or subnormal operand is a signed zero, so ``fma(a, b, c)`` with a or
b zero and c normal returns c unchanged.

Every NaN result is the quiet NaN 0x7FC00000, whether it is generated or
propagated from a NaN operand.

Results
-------

=========== ====================================================== =====================================
unit        result                                                 special cases, in order of priority
=========== ====================================================== =====================================
fma         a x b + c, one rounding                                any NaN operand, 0 x inf, and
                                                                   inf - inf give NaN. Otherwise an
                                                                   infinite a x b or c gives infinity
                                                                   with its sign.
mul         a x b                                                  any NaN operand and 0 x inf give
                                                                   NaN. Otherwise an infinite operand
                                                                   gives infinity with the product's
                                                                   sign.
recip       1/a, by the algorithm below                            NaN gives NaN, +/-0 gives +/-inf,
                                                                   +/-inf gives +/-0. A result below
                                                                   2^-126 is a signed zero.
=========== ====================================================== =====================================

Each unit reports flags with its result, and the flags count only while
``out_valid`` is high.

=============== =========== ==========================================================
flag            units       asserted when
=============== =========== ==========================================================
``overflow``    fma, mul    the result is infinity and every operand was finite
``nan``         all three   the result is the NaN 0x7FC00000
``zero``        recip       the operand is zero or subnormal (the result is infinity)
=============== =========== ==========================================================

The model returns the flags as a dictionary with the keys ``overflow``,
``nan`` and ``zero``, each False where it does not apply.

Reciprocal
----------

The reciprocal takes a linear seed from a table of 128 intervals and refines
it with one Newton-Raphson step in fixed point. Every width below is part of
the specification, because the result is not correctly rounded and the RTL
has to match the model exactly.

For a normal operand with biased exponent e and fraction f (23 bits), the
significand is M = 2^23 + f, so m = M x 2^-23 is in [1, 2). The steps are:

#. The interval index is i = f[22:16] and the offset is u = f[15:6]. The low
   six bits of f do not enter the seed.
#. Seed, in units of 2^-18: Y0 = floor((A(i) x 2^10 - B(i) x u) / 2^10), with
   the 18-bit intercept A(i) and the 11-bit slope B(i) from the table.
   Y0 is below 2^18.
#. Residual: R = M x Y0 - 2^41, which is m y0 - 1 in units of 2^-41. It is
   formed as M x Y0 modulo 2^27 and read as a 27-bit two's-complement number,
   which is exact because abs(R) < 2^26 for every operand. Then
   r = floor(R / 2^11), a 16-bit signed number in units of 2^-30.
#. Refinement, in units of 2^-48: Y1 = Y0 x 2^30 - Y0 x r, that is
   y1 = y0 (1 - r 2^-30), which is the Newton-Raphson step y0 (2 - m y0) with
   the residual truncated.
#. Rounding: Q = floor((Y1 + 2^23) / 2^24), half up at 2^-24. Q lies in
   [2^23, 2^24].
#. Packing: if Q = 2^24 the result is 1.0 x 2^(127 - e), with biased exponent
   254 - e. Otherwise the biased exponent is 253 - e and the fraction is
   Q[22:0]. A biased exponent of 0 or less gives zero with the operand's sign,
   which happens for e = 254, and for e = 253 when f is not 0.

The table is written by ``model/gen_recip_table.py``, which the model also
imports, so the two cannot drift apart. The generated module is
``rtl/elara_fp_recip_table.sv``. For interval i, let
g(v) = 1 / (1 + (i + v + 2^-11) / 128), which is 1/m at the middle of offset
step v = u / 2^10. The line a - b v is the chord of g from v = 0 to
v = 1 - 2^-10, lowered by half of its largest gap to g. Because g is convex,
that gap is at the point where the slope of g equals the chord's, and the
lowered chord is the minimax line. Then A(i) = round(a x 2^18) and
B(i) = round(b x 2^18). The generator refuses any constant within 10^-6 of its last place from a
rounding tie, so the table does not depend on the platform's floating point.

For example, 1/3.0 (0x40400000) has i = 64 and u = 0, so
Y0 = A(64) = 174762. Then R = -8388608, r = -4096 and Y1 = 0xAAAAAAAAA000,
which rounds to Q = 0xAAAAAB, and the result is 0x3EAAAAAB. This is also
the correctly rounded value. For 1/1.7 (0x3FD9999A), i = 89, u = 614,
Y0 = 154202, R = -4971484, r = -2428 and Q = 0x969696, giving 0x3F169696.

``tests/fp/recip_bound.py`` runs the datapath over all 2^23 fractions and
fails if any result is more than 1 ulp from 1/m or leaves [2^23, 2^24). The
measured worst error is 0.514729 ulp (fraction 0x00E0FB), with errors from
-0.501211 to +0.514729 ulp, and 99.4849 % of the results are correctly
rounded. The largest residual is abs(R) = 36312512, a seed error of
2^-15.89, so R stays inside its 27 bits with almost a factor of two to spare.
Since the exponent only shifts the result, the bound holds for every normal
operand whose result is not flushed.

Units
-----

The three units share one port pattern. Each has a fixed latency and no
stall, so a result leaves exactly that many cycles after its operands.

=================== ===== ======== ==================================================
port                dir   width    function
=================== ===== ======== ==================================================
``clk``             in    1        core clock
``rst``             in    1        synchronous reset, active high, clears the valids
``scan_en``         in    1        test enable of the clock gates
``in_valid``        in    1        operands valid
``in_a``            in    32       a (the operand of ``recip``)
``in_b``            in    32       b (``fma`` and ``mul``)
``in_c``            in    32       c (``fma`` only)
``out_valid``       out   1        result valid
``out_result``      out   32       result
``out_overflow``    out   1        overflow flag (``fma`` and ``mul``)
``out_zero``        out   1        zero flag (``recip``)
``out_nan``         out   1        NaN flag
=================== ===== ======== ==================================================

============== ======= ===========================
unit           latency stages in the forward pipe
============== ======= ===========================
``fma``        3       F1 to F3
``recip``      3       F4 to F6
``mul``        2       F7 and F8
============== ======= ===========================

Operands are taken combinationally into the first stage, and every output
comes straight from a stage-3 (stage-2 for ``mul``) register, so the loop
from F8 back to F1 has exactly eight register stages. The caller may put a
2:1 multiplexer in front of the inputs, and the first stage leaves room for it.

Each stage's data registers sit behind an ``elara_clock_gate`` enabled by the
valid entering that stage or by ``rst``, with the test enable on ``scan_en``.
The valid bits run on the ungated clock with a synchronous reset, and the data
registers have no reset. The flags are defined only while ``out_valid`` is
high.

Multiply-add datapath
^^^^^^^^^^^^^^^^^^^^^

We work in a 76-bit window. The significand product a x b (48 bits) sits in
bits 47:0, and the significand of c starts at bits 73:50 and is shifted right
by ea + eb - ec - 100 (biased exponents). A shift of 0 or less is clamped to
0, which puts c two places above the largest product, where the product can
only act as a sticky bit. The result exponent is then taken from c rather
than from the product. A shift of 74 or more leaves c entirely below the
window. The 24 bits that fall out of the window are ORed into a sticky bit.

======= ==================================================================
stage   work
======= ==================================================================
1       Classify the operands and pick the fixed results (NaN, infinities,
        zero products). Form a x b as a radix-4 Booth product: 13 partial
        products, reduced by a Wallace tree of 3:2 rows (five levels) to a
        carry-save pair modulo 2^76. In parallel, compute the shift with
        3:2 rows and an 11-bit Kogge-Stone adder, align c, invert it for an
        effective subtraction, and fold it into the pair with one more 3:2
        row.
2       Add with a 76-bit Kogge-Stone compound adder, which gives both
        sum and sum + 1, take the magnitude and count its leading zeros.
3       Shift left by the count, round to nearest even, form both exponent
        candidates with one compound adder, apply the range and pack.
======= ==================================================================

For an effective subtraction the window holds P + ~C. If no bit of c fell
out of the window, the exact difference is that sum plus one, and it is
negative exactly when bit 75 of the sum plus one is set, in which case the
magnitude is the inverted sum. If bits did fall out, c is far below the
product, the difference is positive, and the plain sum with the sticky bit
set is the value truncated toward zero.

Multiplier and reciprocal datapaths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The multiplier forms the same Booth product (modulo 2^48) in stage 1. Stage 2
adds it with a 48-bit Kogge-Stone adder, normalizes by at most one place,
rounds and packs.

The reciprocal follows the algorithm above, one step a stage. Stage 1 reads the
table and evaluates the seed as a Booth product of the slope by the offset with
negated digits, the shifted intercept taking the place of an extra row, and a
28-bit adder. Stage 2 forms M x Y0 modulo 2^27 with 10 Booth rows and a 27-bit
adder, and keeps bits 26:11. Stage 3 evaluates Y0 x 2^30 - Y0 x r + 2^23 as
one Booth tree, with negated digits on the signed r and the term
Y0 x 2^30 + 2^23 as an extra row, followed by a 49-bit adder and packing.

Timing estimate
^^^^^^^^^^^^^^^

``tests/fp/timing.sh`` synthesizes each unit on its own with Yosys at the LVT
SS corner (``DFFHQNx1`` flops, ABC with the flow's speed script, a BUFx2
driver and the flow's ABC load), then reports the worst setup slack into each
stage's registers with OpenSTA at 1250 ps. Clocks are ideal and there are no
wires. The inputs arrive 95 ps after the clock, which stands for the caller's
clock-to-QN and its 2:1 multiplexer, and so stage 1 is charged with them. The
script fails if any stage has less than 150 ps of slack.

======== ===== ============ ========== ====================
unit     stage arrival (ps) slack (ps) cell area (um2)
======== ===== ============ ========== ====================
fma      1     843          399        822
fma      2     775          459
fma      3     811          430
mul      1     636          598        460
mul      2     822          419
recip    1     982          252        703
recip    2     889          345
recip    3     966          268
======== ===== ============ ========== ====================

The worst stage is the first reciprocal stage, from the table index through
the table, the seed product and its adder. Placement, wires, clock skew and OCV are
not in these figures, and the 150 ps margin is there for them.

Verification
------------

``tests/fp/run.sh`` checks that ``rtl/elara_fp_recip_table.sv`` matches its
generator, runs ``tests/fp/recip_bound.py``, and then compares the three units
with the model bit for bit, flags and latency included. The vectors come from
``tests/fp/gen_vectors.py``: every combination of 29 special operands (three
at a time for ``fma``, two for ``mul``), 1,000,000 random multiply-adds and
500,000 random products weighted toward cancellation and the range limits,
and every reciprocal fraction, each with a random sign and exponent. The
Verilator testbench leaves random gaps between operands and drives random
data while ``in_valid`` is low. A small subset also runs in Icarus, where the
same clock-gate model serves.
