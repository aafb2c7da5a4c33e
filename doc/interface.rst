Elara-ADI interface
===================

Elara-ADI takes coefficient beats on its west port, returns solutions on its
east port, and is controlled over APB3 from the north. This page gives what is
seen at the ports and registers, fully enough to verify the block from it.

Ports
-----

========================= ===== ===== ======= ==============================================
port                      dir   width clock   function
========================= ===== ===== ======= ==============================================
``clk``                   in    1     .       core clock, 800 MHz
``rst_n``                 in    1     .       core reset, active low, asynchronous
``in_valid``              in    1     clk     coefficient beat valid
``in_ready``              out   1     clk     coefficient beat ready (a flop, gated by the core reset)
``in_data``               in    128   clk     one point {d, c, b, a}, a in bits 31:0
``out_valid``             out   1     clk     result beat valid (from a flop)
``out_ready``             in    1     clk     router ready
``out_data``              out   64    clk     two FP32 results, lower element in bits 31:0
``out_last``              out   1     clk     last beat of a tile (from a flop)
``pclk``                  in    1     .       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``               in    1     .       APB reset, active low, asynchronous
``apb_psel``              in    1     pclk    APB3 select
``apb_penable``           in    1     pclk    APB3 enable
``apb_pwrite``            in    1     pclk    APB3 write
``apb_paddr``             in    12    pclk    byte address, bits 1:0 ignored
``apb_pwdata``            in    32    pclk    write data
``apb_prdata``            out   32    pclk    read data
``apb_pready``            out   1     pclk    low from the second ``pclk`` edge of an APB reset until the second edge after it ends
``apb_pslverr``           out   1     pclk    error response
``scan_en``               in    1     .       scan shift enable, 0 in functional mode
``scan_in``               in    16    .       scan chain inputs
``scan_out``              out   16    .       scan chain outputs
========================= ===== ===== ======= ==============================================

Both handshakes transfer a beat in a cycle where valid and ready are both high
at the rising edge of ``clk``. Once ``out_valid`` is high it stays high, with
``out_data`` and ``out_last`` unchanged, until the beat is taken. ``in_ready``
may fall without a transfer. ``in_valid`` may also fall without a transfer.

Coefficient stream
------------------

A job is a sequence of batches. Each batch holds B lines (``BATCH_LINES``, read
from CONFIG) of n = SETUP.LINE_LEN points. Beat j of a batch carries point
i = floor(j / B) of line l = j mod B, so a batch is B n beats. The lines of the
job are numbered along the stream: line l of batch k is job line k B + l.

For each line the block solves

  a(i) x(i-1) + b(i) x(i) + c(i) x(i+1) = d(i),  i = 0 to n-1

with a(0) and c(n-1) ignored (taken as zero without forming a product). The
arithmetic is in :doc:`arithmetic`.

A batch has begun when the port has accepted its first beat, and every batch
that has begun is completed, whatever ENABLE does afterwards. While ENABLE is 0,
a flush request is at the core, or an APB reset is in progress, ``in_ready`` is
low between batches, so the port never takes the first beat of a batch that
the core will not admit. A batch can still begin up to four ``clk`` cycles after the access
that clears ENABLE or requests a flush, or after ``presetn`` falls, and longer
after a FLUSH request that is held (see Flush).

Result stream
-------------

Results are gathered into tiles of 32 job lines. Job line L goes to row
L mod 32 of tile floor(L / 32), counting job lines and tiles from the last core
reset or from the flush that closed the last partial tile. A tile is sent when its row 31 is written, or
when a flush closes it early. Tiles leave in order, each in 16 n beats, and
``out_last`` is high on the last beat of each tile.

With SETUP.TRANSPOSE = 1 (the default) the tile is sent column by column:
for c = 0 to n-1, and r = 0, 2, up to 30, one beat {x(r+1, c), x(r, c)}, where
x(r, c) is point c of row r and the first element is in bits 31:0.

With TRANSPOSE = 0 the tile is sent row by row: the 32 n elements x(0, 0),
x(0, 1), ..., x(0, n-1), x(1, 0), ... are packed two to a beat in that order,
across row ends. For n = 3 the first beats are {x(0, 1), x(0, 0)},
{x(1, 0), x(0, 2)} and {x(1, 2), x(1, 1)}.

Rows of a tile that no line has written (a flushed tile) are sent as +0
(0x00000000) in their place, so every tile has 16 n beats.

Sustained throughput is one point per cycle while the router takes every beat,
and is held while ``out_ready`` is never low in two consecutive cycles.

Registers
---------

``apb_pready`` is low from the second ``pclk`` edge of an APB reset until the
second edge after it ends, and an access in that time waits. Every other
access completes in two ``pclk`` cycles. A mapped read returns the register
with unused bits 0. A read returns the register as it stands in the access
phase. An update at the edge that ends the access shows in the next read. An access to an unmapped
address, and a write to a read-only register, completes with ``apb_pslverr``
high and changes nothing, and a read of one returns 0.

======= ============= ====== ====================================================
address name          access fields
======= ============= ====== ====================================================
0x000   ID            RO     0x454C0001
0x004   CONFIG        RO     [7:0] BATCH_LINES, [15:8] tile lines (32), [23:16] longest line (32)
0x008   CTRL          RW     [0] ENABLE, [1] FLUSH (write 1 to request, reads 0)
0x00C   SETUP         RW     [5:0] LINE_LEN, 1 to 32, default 32; [8] TRANSPOSE, default 1
0x010   STATUS        RO     [0] STOPPED, [1] CORE_RESET, [2] FLUSH_BUSY, [5:4] TILE_BUSY
0x014   ERROR         W1C    [0] ZERO_PIVOT, [1] OVERFLOW, [2] NAN
0x018   BATCH_COUNT   RO     batches whose back-substitution has ended since the core reset
0x01C   TILE_COUNT    RO     tiles whose last beat has entered the egress flops since the core reset
0x020   STALL_COUNT   RO     cycles of ``clk`` with ``in_valid`` high and ``in_ready`` low
======= ============= ====== ====================================================

CTRL
  CTRL can be written at any time, with one exception. After an APB reset, a
  write with ENABLE = 1 completes with PSLVERR and changes nothing until STATUS
  has read back STOPPED = 1 at least once in the ``pclk`` domain (the register
  copy, whether or not software read it). A write with FLUSH = 1 requests a
  flush, which closes every batch that began before the access. A request
  written while FLUSH_BUSY is 1 is merged into the flush in progress. This
  loses nothing, because a flush is carried out only once admission has
  closed, and admission stays closed from then until FLUSH_BUSY has fallen,
  so no batch can begin between that flush and the merged request.

  When ENABLE falls, the core completes every batch that has begun and admits
  no new one. When ENABLE rises, the core takes SETUP if it is halted (no batch
  held). If it is still completing batches, it resumes admitting with its
  current configuration, which equals SETUP, because SETUP can only have been
  written while STOPPED was 1.

SETUP
  A write is accepted only while CTRL.ENABLE is 0, STATUS.STOPPED is 1 and
  LINE_LEN is 1 to 32. Any other write completes with PSLVERR and changes
  nothing. The core loads SETUP when it next leaves the halted state.

STATUS
  STOPPED is 1 when the core's synchronized ENABLE is 0, it holds no batch,
  the corner turn holds no tile or partial tile, and the egress flops are
  empty. A partial tile therefore has to be flushed before STOPPED can rise.
  The ``pclk`` copy resets to 0, so a copy from before an APB reset never opens
  the SETUP guard. CORE_RESET is 1 while the core is in reset. TILE_BUSY[t]
  is 1 from the first batch written into tile store t until the tile's last
  beat has entered the egress flops. These three are copies taken through
  two-flop synchronizers, so they lag the core by up to three ``pclk`` cycles.
  FLUSH_BUSY is 1 from the ``pclk`` edge that ends a write with FLUSH = 1 until
  the flush has been carried out, and falls within three ``pclk`` cycles of
  that. STATUS follows a transfer or reset at the ports and a CTRL write by at
  most three ``pclk`` cycles and four ``clk`` cycles.

ERROR
  A flag is set when the event happens at a point whose result is used: a
  zero pivot (m = +0, -0 or a subnormal, which is flushed to zero, into the
  reciprocal), an overflow (an infinite
  result from finite operands), or a NaN result. The values that the pipe
  selects at the first and last point of a line (m = b, e = d, c' = +0) raise
  no flag. Writing 1 to a bit clears it. An event that reaches the register in
  the cycle of the clearing write sets the flag. Events reach ERROR through
  the snapshot handshake, within six ``pclk`` cycles after they happen.

Counters
  The three counters are 32 bits, wrap, and are cleared by a core reset. They
  reach ``pclk`` through the same snapshot and lag the core by up to six
  ``pclk`` cycles. During a core reset, and until the first snapshot after it,
  the copies show either their values from before the reset or 0.

Flush
-----

A FLUSH request closes the current partial tile. Once the request has reached
the core, ``in_ready`` is low between batches until FLUSH_BUSY has fallen.
Once every batch that has begun is written into the corner turn, the tile
being filled is closed. If it holds any
written rows it is sent with its unwritten rows as +0, and the next job line
goes to row 0 of the next tile. If it holds none, the flush does nothing. Then
FLUSH_BUSY falls, and admission resumes up to four ``clk`` cycles later if
ENABLE is 1. FLUSH is carried out whether ENABLE is 0 or 1. A flush still
pending when the core is reset, or requested during the reset, is carried out
during or after the reset, with nothing to send.

Tiles use stores 0 and 1 in turn, from store 0 after a core reset. A flush of
an empty tile does not change the store.

A request written within two ``pclk`` cycles after FLUSH_BUSY has fallen,
while the last flush's handshake is still returning, is held until that has
ended and then raised. FLUSH_BUSY reads 1 from the write, and a batch can then
begin up to two ``pclk`` and four ``clk`` cycles after the access, to be closed
by this flush.

Resets
------

============ ============================ ============================================
reset        minimum low time             effect
============ ============================ ============================================
``rst_n``    8 cycles of ``clk``          clears the pipes, line buffer state, corner turn,
                                          egress and counters; ``in_ready`` is low
                                          from the second rising edge of ``clk`` in
                                          reset and ``out_valid`` from the third,
                                          until the core runs
``presetn``  4 cycles of ``pclk``         returns every register to its default, so
                                          ENABLE is cleared; the core reads ENABLE
                                          as 0 from the second rising edge of
                                          ``clk`` in reset until the second after
                                          it ends; ``apb_pready`` is low from the
                                          second rising edge of ``pclk`` in reset
                                          until two edges after it ends
============ ============================ ============================================

A core reset alone leaves the registers as they are. On leaving reset, the core
takes ENABLE again through its synchronizer and, if it is 1 and no APB reset
is in progress, loads SETUP and runs. The next beat that the port accepts is line 0, point 0 of a new batch,
and the next job line goes to row 0 of tile store 0. Beats in flight when the
reset starts are lost, and a beat on the router port that has not been taken is
dropped.

An APB reset alone returns the registers to their defaults. The three counters
and ERROR read 0 during it, and the counters take the core's values again at
the first snapshot after it. A flush that the core has not yet carried out
(it waits until every begun batch is written) is withdrawn, so a partial tile
then waits for a new FLUSH. The core reads ENABLE as 0 through its own
synchronizer of ``presetn`` from two ``clk`` edges after ``presetn`` falls,
before the registers are reset on ``pclk``. ENABLE is cleared on the first
``pclk`` edge of the synchronized reset, and SETUP one edge later. The core
completes the batches that have begun, and stops once it has sent its tiles (a
partial tile waits for a flush). Software that wants to restart writes CTRL
with FLUSH if needed, waits for STATUS.STOPPED, and then writes SETUP and
ENABLE.

The minimum lengths cover the two-flop reset synchronizer, one cycle with the
reset applied behind clock gates that the reset enables, and, for ``presetn``,
the extra cycle before SETUP is reset. Shorter pulses may be lost.

At power-up ``presetn`` must be low before ``rst_n`` rises, because the core
cannot tell the registers' power-up values from values that software wrote.
Apart from that, the two resets need no order between them. After both, in
any order and overlap, the core admits no batch until software writes ENABLE,
so it never runs on an ENABLE or SETUP from before the APB reset.

Ordering where requests meet
----------------------------

==================================================== =================================================
case                                                 outcome
==================================================== =================================================
APB write and a core update of ERROR in one cycle    the flag is set (set wins)
SETUP write while the core stops                     refused with PSLVERR until the ``pclk`` copy of
                                                     STOPPED is 1
ENABLE cleared and SETUP written in consecutive      SETUP refused while STOPPED is still 0, accepted
accesses                                             once it reads 1
ENABLE written 1 after an APB reset, before STOPPED  refused with PSLVERR, ENABLE stays 0
FLUSH during a batch                                 carried out after every begun batch is written
FLUSH with an empty tile                             nothing is sent, FLUSH_BUSY falls
FLUSH while FLUSH_BUSY is 1                          merged into the flush in progress
FLUSH while the last flush's handshake returns       held, then carried out as a second flush
core reset and APB reset together, any overlap       no batch admitted until ENABLE is written
bank read and write at one address in one cycle      the read returns the stored value of the other
                                                     tile's half of the word
line-buffer read and write in one cycle              never happens: each macro is single-port and the
                                                     schedule keeps them apart
core reset during a transfer on either port          the beat is lost; no port takes a beat in reset
APB reset during an access                           the access is lost; ``apb_pready`` is low
==================================================== =================================================

Macro behaviour needed
----------------------

``fakeregfile_128x64`` is written through a bit mask, and a read of the word
being written in the same cycle returns the stored value of every bit that the
mask leaves alone. ``fakeram_256x64`` is single-port: a read and a write are
never in one cycle. The project's models of both are in ``models/``.
