Chip integration
================

Elara-ADI is handed over as one hard block, routed on M1 to M7, with its
power grid and its own clock trees. The chip places it, joins its supply
pins from M8, drives its clock and reset ports, and routes to the pins on
its four edges. This page gives what that takes. Every figure comes from the
run named beside it, and the SRAM figures rest on the macros' abstract,
typical-only models, so they are estimates.

Views
-----

``make views`` writes the views of the final layout under ``build/views/``.
The text views are also committed under ``views/`` (see ``views/README.rst``
for their generator and run), and sign-off checks that the committed copies
equal the ones just built.

=================================== ==================================================
view                                contents
=================================== ==================================================
``elara_adi.gds``                   the layout, with empty SRAM cells
                                    (``fakeram_256x64``, ``fakeregfile_128x64``),
                                    built only
``elara_adi.lef``                   abstract on M1 to M7: outline, pins, obstructions
``elara_adi_SS_late.lib`` (TT, FF)  timing model at each corner with the latest
                                    delays, read with ``read_liberty -max``
``elara_adi_SS_early.lib`` (TT, FF) the same with the earliest delays, read with
                                    ``read_liberty -min``
``elara_adi.func.SS.sdc`` (TT, FF)  constraints of each mode at each corner, which
``elara_adi.shift.SS.sdc`` (TT, FF) read with nothing but themselves
``elara_adi.v``, ``elara_adi.spef`` final netlist and parasitics, built only
=================================== ==================================================

The project's own SDCs (``constraints/``) source the sign-off command's
helper for the mean clock arrival. The hand-off SDCs have those references
resolved to numbers for the final tree, so they differ by corner.

Each view has its own check (``make views-check``). Every hand-off SDC, read
alone in ``sta`` with the final netlist and SPEF, gives the same slack as the
project SDC at its corner, within 0.01 ps. The abstract is checked against
the DEF and the pin plan (``scripts/check_abstract.py``).

A top that times the block from its models reads both files of a corner
and the functional hand-off SDC of that corner, with its derates::

  read_liberty -max views/elara_adi_SS_late.lib
  read_liberty -min views/elara_adi_SS_early.lib
  read_sdc views/elara_adi.func.SS.sdc

The check values serve both files, and the delays are the latest paths in
the late file and the earliest in the early one. The models are fitted to
the block's own extracted timing, so read this way they give every port
figure that the block gives: input setup and hold, clock to output late and
early, output setup and hold, the combinational APB arcs at their longest
and shortest, and the clock insertion late and early
(``report_clock_latency -include_internal_latency``). VDD and VSS are supply
pins (``pg_pin``) of the models.

The checks and delays follow the transitions at the block's pins. Every
setup and hold check is a table over the transition at the clock pin and at
the data pin, the clock-to-output delays and the clock insertion follow the
transition at ``clk`` or ``pclk``, and the APB input-to-output delays follow
the transition at their input. Each axis has points at half, once and twice
the port's transition with the hand-off SDC's ``BUFx4`` driver (``clk``
57.3 ps, ``pclk`` 31.8 ps and the data inputs 13.4 to 57.2 ps at SS), so a
top that drives an input more slowly than the ``BUFx4`` reads the added
internal delay in its checks. The Liberty check (``scripts/check_liberty.py``)
times the models in such a top with the SDC's driver, with every input at
its own transition without a driver, with the data inputs or the clock ports
at half and at twice it, and with every input at twice it. It allows 1 ps of
optimism and 10 ps of pessimism on any figure, and every corner passes
(``views/README.rst``). Between the points a top reads within 0.7 ps of the
block. Beyond twice the transition the tables extend their last segment,
and a top can read optimistic figures there (up to 5.5 ps at SS with
every input at four times its transition).

The table points are fitted without a driver. With the SDC's driver a top
computes the ``BUFx4`` delay into the model's lumped pin capacitance,
whereas the block sees it into its input net with the net's resistance, so
at ``clk`` the top's clock arrives later than the block's. Every figure that
this would leave optimistic has its tables moved until it is exact with the
SDC's driver, and it is then pessimistic by that margin at the table
points:

================================ ============================================ =========== =========== ===========
figure                           ports                                        SS (ps)     TT (ps)     FF (ps)
================================ ============================================ =========== =========== ===========
earliest ``core_clk`` insertion  ``clk``                                      5.2 to 5.7  4.6 to 5.1  3.5 to 4.0
earliest clock to output on      ``out_valid``, ``out_last``, ``out_data``,   5.2         4.6         3.5
``core_clk``                     ``in_ready``, ``scan_out[14:0]``
setup against ``core_clk``       ``in_valid``, ``in_data``, ``out_ready``,    3.7 to 5.1  3.1 to 4.5  2.2 to 3.4
                                 ``scan_in[14:0]``
earliest ``apb_clk`` insertion   ``pclk``                                     2.1         1.4 to 1.7  1.3 to 1.5
earliest clock to output on      ``apb_prdata``, ``apb_pready``,              2.1         1.4         1.3
``apb_clk``                      ``apb_pslverr``, ``scan_out[15]``
setup against ``apb_clk``        ``apb_paddr``, ``apb_pwdata``, ``apb_psel``, 1.6 to 2.0  0.9 to 1.4  0.8 to 1.2
                                 ``apb_penable``, ``apb_pwrite``,
                                 ``scan_in[15]``
hold against ``core_clk``        ``scan_in[13]``                              1.6 to 2.0  1.0         0.6 to 0.9
shortest APB input to output     ``apb_*`` inputs to ``apb_prdata``,          0.1 to 1.1  0.3 to 0.8  0.1 to 0.6
                                 ``apb_pslverr``
================================ ============================================ =========== =========== ===========

The earliest output arrivals and the output hold figures follow the
earliest clock-to-output delays, and every other figure needed no margin.
``clk`` and ``scan_in[13]`` load their drivers most of all the inputs (11.8
and 11.7 fF in the SS model), and there the ``BUFx4`` gives 57.3 ps in the
block against 51.5 ps into the model's pin at ``clk``. The clock ports set
the margins of everything they clock, and ``scan_in[13]`` its own hold
check. Without the SDC's driver, at the table points and between them, a
top reads the margins as pessimism (``views/README.rst`` has the runs). No
figure had to be left outside the check's window.

The output delays scale with load as ``write_timing_model`` found them, and
the output transitions depend on the load alone. The figures at each corner
are in ``views/README.rst``.

Outline and pins
----------------

The die is 203.850 x 127.440 um (25,979 um2, aspect 1.600), with the core
inset by the rows. Every signal pin sits on one edge, on M4 (west and east)
or M5 (north and south), with the same pitch as the signal tracks. The
supply pins are the M7 straps themselves.

::

                         north, M5: pclk, presetn, apb_* (x 83.8 to 91.7)
             +----------------------------------------------------------+
             |                                                          |
   west, M4  |   ingress      forward pipe     line buffer   corner     |  east, M4
   in_valid, |   skid                          (4 x 256x64)  turn       |  out_valid,
   in_ready, |                                               (8 x       |  out_ready,
   in_data   |                                                128x64)   |  out_last,
   (y 57.6   |                                                          |  out_data
   to 70.0)  |                                                          |  (y 63.9 to 70.3)
             +----------------------------------------------------------+
                south, M5: scan_in (x 10.3 to 11.7), rst_n (x 59.4),
                           scan_out (x 59.5 to 61.0), scan_en (x 61.1), clk (x 71.3)

================= ====== ====== ============================================
ports             edge   layer  span (um along the edge)
================= ====== ====== ============================================
``in_valid``,     west   M4     57.6 to 70.0
``in_ready``,
``in_data``
``out_valid``,    east   M4     63.9 to 70.3
``out_ready``,
``out_last``,
``out_data``
``pclk``,         north  M5     83.8 to 91.7
``presetn``,
``apb_*``
``clk``           south  M5     71.3
``rst_n``,        south  M5     10.3 to 61.1
``scan_en``,
``scan_in``,
``scan_out``
``VDD``, ``VSS``  top    M7     every M7 strap (see below)
================= ====== ====== ============================================

Metal use
---------

The block uses every layer from M1 to M7, so the chip must not route over
it below M8. M6 and M7 carry signals as well as the grid, with the straps
on about a tenth of the tracks of each (10.8% of M6 and 10.0% of M7 on the
clean build, ``scripts/check_layers.py``). Nothing in the GDS or the
DEF lies above M7.

Power
-----

=================== ======================================================
item                value
=================== ======================================================
supply              one domain, ``VDD`` and ``VSS`` at 0.7 V
rails               M1 and M2 followpins, 0.018 um, every row (0.54 um)
M5 straps           0.12 um, pairs every 5.4 um, vertical
M6 straps           0.288 um, pairs every 5.4 um, horizontal
M7 straps           0.544 um, 0.16 um apart, pairs every 10.8 um, vertical,
                    to the die edge; these are the supply pins
=================== ======================================================

On the workload run of the testbench, at TT and the signed-off period, the
block draws 96.33 mW, of which 78.67 mW in the twelve SRAM macros, and the
static drop is 0.92% (6.41 mV) on the worse rail, against 3% allowed
(the repaired RTL's layout, :doc:`../runs/function_repair`; release 1.1
drew 96.30 mW and 1.0 97.01 mW). Sign-off takes the macro powers
from the specification (3.5 mW for each ``fakeram_256x64`` and 2.5 mW for
each ``fakeregfile_128x64``) scaled by the workload's activity, and feeds the
grid at every M7 strap. Both figures are estimates.

Clocks
------

``clk`` (``core_clk``, 800 MHz) and ``pclk`` (``apb_clk``, 100 MHz) are
asynchronous to each other. Each has its own tree inside the block, built
with LVT buffers. On the release 1.1 layout ``core_clk`` has 301 BUFx12
(12 of them beside the SRAMs), 863 BUFx4, 80 BUFx6f, 36 BUFx3 and 200 BUFx2
besides its 130 clock gates; the leaves are BUFx4 or BUFx6f, and the delay
cells that balance the domains start at BUFx2. On ``core_clk`` the 130 clock gates, 19 root buffers of the free
registers and a BUFx12 beside each SRAM are the sinks of one tree, and the
domains below them are balanced by delay cells. The twenty SRAM clock pins
(``clk`` on each of the four ``fakeram_256x64``, ``rclk`` and ``wclk`` on each
of the eight ``fakeregfile_128x64``) are clocked about 25 ps before the
registers at SS on purpose (:doc:`constraints`). The chip should balance its
own registers that talk to the block against the block's mean insertion
delay, which is also the reference of every port budget.

The hand-off SDCs list, at their top, the register whose clock arrival
stands for the mean and its late and early arrival. In the functional
SDCs of the repaired RTL's layout (``views/README.rst``) these are, with
release 1.1's for a top that was balanced to it:

======= ================================ ================================ ================================
corner  ``core_clk`` now, late / early   ``core_clk`` 1.1, late / early   ``apb_clk`` now, late / early
======= ================================ ================================ ================================
SS      324.7 / 282.0 ps                 335.8 / 289.5 ps                 97.3 / 83.4 ps
TT      239.9 / 206.8 ps                 247.1 / 213.9 ps                 69.8 / 60.1 ps
FF      190.9 / 166.4 ps                 198.2 / 171.5 ps                 54.9 / 47.3 ps
======= ================================ ================================ ================================

The timing models carry the clock insertion over all ``core_clk`` clock
pins, SRAM pins included, at the hand-off SDC's clock drive: early / late
243.2 / 347.4 ps at SS, 180.3 / 254.8 ps at TT and 145.5 / 205.1 ps at FF
(1.1: 259.8 / 359.3, 192.5 / 265.1 and 154.7 / 213.3 ps).

Sign-off read a mean ``core_clk`` latency at the port registers of 303.3 ps
at SS and a clock-pin slew of 46.4 ps at TT, with every port register
within 21.2 ps of the mean (30 ps allowed), on the repaired RTL's layout
(1.1: 312.6 ps, 46.7 ps and 20.8 ps; its skew was 43.7 ps, and this
sign-off version reports none). A top balanced to 1.1's arrivals sees this
layout's registers 5.1 to 11.1 ps earlier and loses that much from the port
budgets: it balances its own registers to these arrivals instead, and then
keeps the port budgets as stated.

The SDC allows 35 ps of setup and 8 ps of hold uncertainty on each clock,
with 5% OCV derates on every cell and net (10% on the SRAM cells, which
have only a typical view).

Port budgets
------------

Each budget is the time outside the block, from the neighbour's register to
the pin or back, counted from the block's mean clock arrival. The block
meets its share inside.

============== ================================== ========= ================================
interface      ports                              outside   what it assumes of the neighbour
============== ================================== ========= ================================
ingress        ``in_valid``, ``in_data``,         560 ps    a register within 560 ps of
               ``in_ready``                                 the pin, both ways
router         ``out_ready``, ``out_valid``,      810 ps    the router arbitrates
               ``out_data``, ``out_last``                   ``out_ready`` without a register,
                                                            so only 440 ps of the cycle
                                                            reach the block
APB            ``apb_*``                          4 ns      an APB3 master on ``pclk``
scan (shift)   every port                         4 ns      a tester at 100 MHz
============== ================================== ========= ================================

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
4 fF load. The minimum delays are 0, so hold at each port is checked
against the mean arrival.

Resets
------

Both resets are active low and asynchronous to every clock. Each enters
two-flop synchronizers (``rst_n`` one on ``clk``, ``presetn`` one on each
clock), and every flop behind them has a synchronous reset, so the clocks must
run while a reset is asserted.

=========== ==================== ===============================================
reset       minimum low time     notes
=========== ==================== ===============================================
``rst_n``   8 cycles of ``clk``  clears the core; ``in_ready`` and ``out_valid``
                                 are low until the core runs
``presetn`` 4 cycles of ``pclk`` returns the registers to their defaults and
                                 clears ENABLE
=========== ==================== ===============================================

At power-up ``presetn`` must be low before ``rst_n`` rises. Apart from that
the two resets need no order between them. An APB reset alone stops the
core after its batch, and a core reset alone leaves the registers as they
are. After both, in any order and overlap at their minimum lengths, the core
admits no batch until software writes ENABLE. Software waits for STOPPED and
then writes SETUP and ENABLE, as in :doc:`interface`.

Scan
----

The block has 16 scan chains of mux-D flops (SDFH cells, mostly SDFHx1),
shifted at 100 MHz with ``scan_en`` high. Chains 0 to 14 hold the 7,149
``core_clk`` flops and shift on ``clk``. Chain 15 holds the 127 ``apb_clk``
flops and shifts on ``pclk``, so no chain crosses between the clocks. The
chain outputs come from QN, so each chain inverts from one flop to the next,
and the pattern tool must read the netlist for that.

=========== ========== =========== ==================
chains      clock      flops each  ports
=========== ========== =========== ==================
0 to 14     ``clk``    476 or 477  ``scan_in[14:0]``,
                                   ``scan_out[14:0]``
15          ``pclk``   127         ``scan_in[15]``,
                                   ``scan_out[15]``
=========== ========== =========== ==================

``scan_en`` is static in each mode (0 in functional operation, 1 for the
whole shift) and also holds every clock gate open during shift. It has its
own buffer tree inside the block.

Hold margin for flat timing
---------------------------

The chip's flat timing reads hold inside a block a few picoseconds worse
than the block timed alone. The block therefore leaves at least 10 ps of
internal hold slack at every corner in both modes after extraction.

Sign-off read hold slack of +33.6, +23.3 and +13.0 ps at SS, TT and FF in
both modes on the repaired RTL's layout (:doc:`../runs/function_repair`;
release 1.1: +26.5, +20.6 and +13.0 ps; 1.0: +23.6, +22.2 and +12.4 ps). The flow repairs hold to 15 ps on
placement estimates and 16 ps on routed estimates. Two ECO rounds after fill
(functional, then shift) then time the extracted wires. Each starts a hold
repair when the worst hold at any corner is below 12 ps and works to 16 ps
while keeping 20 ps of setup. The functional round also starts a setup
repair when the worst setup at SS is below 22 ps and works to 25 ps. In the
clean build of 1.0 the functional round read 11.2 ps of setup and 11.0 ps
of hold and repaired both (:doc:`../runs/release_reproduction` lists the
lines). In the release 1.1 build it read 41.0 ps of setup and 2.6 ps of hold
at FF and repaired hold with 19 cells; in the repaired RTL's build it read
31.7 ps of setup and 10.9 ps of hold, repaired slew on 4 nets and hold
with 712 cells, and routed the whole die to 13.0 ps at FF. In all three
the shift round found nothing to repair (in the first two with the stage as it was then: hold
to 13 ps, an incremental route). The functional round now also repairs slew and
capacitance on the extracted wires with a 10% slew margin, and repairs the
shift mode's hold to 16 ps before its route, so that the shift round, which
checks the routed result in its own SDC, normally finds nothing to repair.
A round that repairs routes the whole die again from its guides in an
OpenROAD session of its own, since an unchanged routed database stops the
incremental route on DRT-1231, and then swaps any driver still over a slew
or capacitance limit to the SLVT cell of the same footprint, which changes
no wire.
:doc:`constraints` derives these margins.

Each ECO round stops if the router leaves markers, if a cell that should
have stayed has moved, or if a supply pin is left open.
``tests/eco/run.sh`` (in ``make unit-tests``, so in CI) runs these checks of
``flow/eco_checks.tcl`` on a two-cell block in 12 cases, and each check
fails on its bad input: a DRC report with markers, a missing report or one
with a line it cannot parse, a moved, flipped or swapped cell, and a
disconnected supply pin. Three more cases read the report parser of the
Vt-swap step from ``flow/be_eco_route.tcl``: a report with no violation, one
with two pins over a limit, and one with a violation line of another form,
on which it stops.

Estimates and open items
------------------------

- Every path that starts or ends at an SRAM, the power figure and the IR
  drop rest on the macros' abstract, typical-only models (``fakeram_256x64``,
  ``fakeregfile_128x64``) and are estimates. The SDC gives those cells 10%
  of OCV in place of 5% for that reason.
- The IR drop is read with the supply fed at every M7 strap. The chip's own
  bumps and its M8 and M9 grid decide the real drop, so the block's figure
  adds to the chip's.
- The timing models follow the input transitions from half to twice the
  hand-off SDC's and are fitted at its 4 fF load. Beyond twice the
  transition the tables extend their last segment, away from 4 fF the
  output delays follow the raw model's load tables, and the output
  transitions do not depend on the input transition (``views/README.rst``).
- The GDS has empty SRAM cells, to be filled with the real macros' layout.
