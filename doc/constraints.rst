Timing constraints
==================

Elara-ADI has two clocks, ``core_clk`` on port ``clk`` and ``apb_clk`` on port
``pclk``, which are asynchronous to each other. Each mode has its own SDC:
``constraints/elara_adi.func.sdc`` for functional operation and
``constraints/elara_adi.shift.sdc`` for scan shift. Times are in ps and loads
in fF, the units of the ASAP7 Liberty files. Both files source
``/opt/signoff/sdc.tcl`` first, because every port delay is written against
``[at_mean_arrival CLOCK]``.

Clocks
------

========== ====== =============== ================ ======================
clock      port   period, func    period, shift    uncertainty (setup, hold)
========== ====== =============== ================ ======================
core_clk   clk    1250 (800 MHz)  10000            35, 8
apb_clk    pclk   10000           10000            35, 8
========== ====== =============== ================ ======================

Both modes derate every cell and net by 5% early and late (0.95 and 1.05).
The two SRAM macros (``fakeram_256x64``, ``fakeregfile_128x64``) have only a
typical Liberty view, which is used at every corner, so their cells carry
10% instead (0.90 and 1.10).

Port delays count from the mean clock arrival at the registers. Before the
clock tree is built, ``at_mean_arrival`` returns ``-clock CLOCK`` and the
delays are plain ideal-clock budgets. Once the flow sets
``::clock_tree_built 1`` and sources the SDC again, it adds a
``-reference_pin`` on the register nearest the mean arrival, so that a budget
is not eaten by the insertion delay of the tree. The SDC also sets every clock
propagated at that point.

Every input, the two clock ports included, is driven by
``BUFx4_ASAP7_75t_R``, and every output is loaded with 4 fF. Note that the
driver is an RVT cell, so the RVT Liberty must be loaded in every session
that reads these files, even where the netlist uses no RVT cell.

Port budgets
------------

In ``func`` the budgets follow the neighbours of the block. The time left
inside is the period less the outside delay and the 35 ps of setup
uncertainty. For an input it must cover the port buffer, the wire and the
setup time of the first register (about 35 ps for an LVT scan flop at SS).
For an output it must cover the clock-to-output of the last register (77 to
94 ps for an LVT SDFHx1 at SS), the wire and the port buffer.

============ ============================== ============== ======== ===============
interface    ports                          clock          outside  left inside
============ ============================== ============== ======== ===============
ingress      ``in_valid``, ``in_data``      core_clk       560      655
ingress      ``in_ready``                   core_clk       560      655
router       ``out_ready``                  core_clk       810      405
router       ``out_valid``, ``out_data``,   core_clk       810      405
             ``out_last``
APB          ``apb_*`` inputs and outputs   apb_clk        4000     5965
scan         ``scan_in``, ``scan_out``,     core_clk       500      715
             chains 0 to 14
scan         ``scan_in[15]``,               apb_clk        4000     5965
             ``scan_out[15]``
============ ============================== ============== ======== ===============

Every minimum delay is 0, so hold is checked against the mean clock arrival.

The router port is the tight one. The router arbitrates ``out_ready`` without
a register on either side of the link, so only 440 ps of the 1250 ps cycle
reach the block, and 405 ps after uncertainty. With a 35 ps setup that leaves
about 370 ps for ``out_ready`` to reach the load enable of the egress flops
and the FIFO read. The port buffer, one fan-out buffer and the enable gate
take about 280 ps, which is why those flops sit at the east pins. The same
405 ps bounds the clock-to-pin path of ``out_valid``, ``out_data`` and
``out_last``, which also come straight from those flops.

On the ingress side ``in_ready`` comes from a flop at the west edge, and the
inputs land in the skid buffer there, so 655 ps is comfortable.

In ``shift`` every port has 4000 ps outside and 6000 ps (5965 after
uncertainty) inside, on the clock of its interface. That includes
``scan_en``, which is held at 1 there.

The scan ports also carry delays in ``func``, where the tester does not use
them, so that no chain end is an unconstrained endpoint. They keep the shift
mode's share of the period, 40%, which is 500 ps of ``core_clk`` and 4000 ps
of ``apb_clk``. A 4000 ps delay on a 1250 ps clock would fail every chain end
in ``func``. The specification's limits give the scan ports no budget in
``func``, so ``signoff/elara_adi.toml`` states these two budgets as port
entries of its own, and sign-off holds the SDC to them.

The scan chain that holds the ``apb_clk`` flops must be chain 15, on
``scan_in[15]`` and ``scan_out[15]``. Those two ports are timed on
``apb_clk`` and the other thirty on ``core_clk``, so that no scan port path
crosses between the clocks. The SDC sets this once as ``apb_chain``. If the
stitching script puts the APB chain elsewhere, that value must follow it.

Exceptions
----------

Every exception has its reason as a comment right above it in the SDC.

=================================== ======================== ====================================================
exception                           modes                    reason
=================================== ======================== ====================================================
``set_case_analysis 0`` on          func                     the tester holds scan enable low in functional
``scan_en``                                                  operation
``set_case_analysis 1`` on          shift                    the tester holds scan enable high for the whole
``scan_en``                                                  shift
``set_max_delay 1250``              both                     every crossing ends on an ``elara_sync`` or on held
``-ignore_clock_latency``, between                           data that is stable for at least 10 ns before it is
core_clk and apb_clk, both ways                              sampled
``set_false_path -hold`` between    both                     hold has no meaning between asynchronous clocks
core_clk and apb_clk, both ways
``set_max_delay 1250``              both                     both resets end on ``elara_reset_sync``, ``rst_n`` on
``-ignore_clock_latency`` from                               core_clk and ``presetn`` on each clock
``rst_n`` and ``presetn``
``set_false_path -hold`` from       both                     the resets have no clock outside the block
``rst_n`` and ``presetn``
=================================== ======================== ====================================================

There is no clock group and no false path for setup. The crossings keep a
bound, which is chosen from the design. SETUP is the only multi-bit word that
crosses from ``apb_clk`` to ``core_clk``, and it is stable for at least 10 ns
before the core can see ENABLE high. The snapshot data crossing the other
way is held from the core's acknowledge toggle until the ``pclk`` side has
seen it through two flops, which is again at least one ``pclk`` cycle of
10 ns. One core period (1250 ps) therefore leaves a wide margin, and it still
keeps the bits of a held word close together and the synchronizer inputs
short, so that most of the resolution time remains. The reset ports use the
same bound to the first stage of their synchronizers.

The reset ports have no input delay, because they have no clock outside the
block. OpenSTA's ``check_setup`` therefore lists ``rst_n`` and ``presetn`` as
inputs without ``set_input_delay``, and the first flop of each reset
synchronizer as an unconstrained endpoint, although ``set_max_delay`` bounds
both paths. These four are the only entries that ``check_setup`` may report in
``func``.

Hold margin
-----------

The SDC asks for no more than the 8 ps of hold uncertainty. The block still
leaves at least 10 ps of hold slack inside at every corner after extraction,
because the chip's flat timing reads hold inside a block 4 to 6 ps worse than
the block timed alone (the parasitics at its edge and another clock source).
The flow gets there with its own hold targets, not with a tighter SDC. The
tree and shift stages repair hold to 15 ps on placement estimates and the
global-route stage to 16 ps on routed estimates. On the second routed layout
the worst FF paths lost 4.4 ps from the global-route estimate to the
extracted wires, so 16 ps leaves about 11.6 ps. The ECO rounds after fill
(``flow/be_eco.tcl``, functional and then shift) read the extracted wires.
Each starts a hold repair when the worst hold at any corner is below 12 ps,
and repairs to 16 ps while keeping 20 ps of setup, since the round then
routes the whole die again, and on the repaired RTL's first build that
route took FF hold from the repair's 13 ps to 11.6 ps. The functional round
repairs the shift mode's hold the same way before its route, and also
starts a setup repair when the worst setup at SS is below 22 ps, and repairs
to 25 ps. A layout at least 2 ps clear of the 10 ps of hold and 20 ps of
setup at SS that sign-off asks for therefore passes through unchanged.

The scan inputs of ``core_clk`` need one more step. Their budget counts from
the register nearest the mean arrival, and the mean moves between the
estimated tree and the routed one (about 22 ps on the second routed layout),
while each chain head stays where it is. A repair against the estimated mean
therefore says little about the routed one. Sign-off holds every port
register within 30 ps of its clock's mean, so the chain head is never more
than 30 ps later than the reference. In the flow's own sessions each of those
ports gets a minimum input delay of -30 ps from the clock pin of the flop that
it feeds, and hold repair then covers any mean that the port check can pass.
For a chain head at offset d from the mean, the routed hold slack is the
flow's figure plus 30 - d, less what extraction changes in the data path.
Sign-off reads the SDC's own delay of 0 from the mean.

The SRAM inputs get 10 ps more at the last repair of the global-route
stage. On the first routed trial of the 1.1 tree, their hold slack at FF
fell by up to 11.5 ps from the global-route estimate to the extracted wires,
against 4.4 ps at the registers. The flow sets the SDC's hold uncertainty
plus 10 ps, and the SDC's setup uncertainty, on the SRAM clock pins in that
session only (``widen_sram_hold`` in ``flow/be_setup.tcl``). Sign-off reads
the SDC as it is.

On the first 1.1 build SRAM inputs lost up to 27.0 ps from the
global-route estimate to the extracted wires, on pins with slack to spare,
and the chain hops between clock domains (776 of the 7,273 hops, where the
flop that drives the scan input hangs on another clock gate or root, or the
hop starts at a port) lost up to 18.9 ps, against at most 8 ps for hops
inside one domain. All 11 endpoints under the ECO stage's 12 ps trigger were
such hops. A build that gave those hops 15 ps more at the same repair
(``efef50e``, ``runs/build_1.1_hop_margin.rst``) cleared every hop (the
worst read 12.9 ps) but met the trigger on an SRAM read address, which lost
16.6 ps and read 11.2 ps. The cause of these losses is not known. The
release flow keeps only the SRAM inputs' 10 ps, and the ECO round repairs
what the main flow misses.

Early SRAM clock
----------------

The SRAMs are clocked early on purpose. The fakeram views ask for 50 ps of
hold at every input, and on 1.0, with the macros on the same leaves as
registers, 731 of the 3,941 hold cells sat on SRAM inputs. The tree stage
finds the macros by their masters (``::clock_arrival::macros``), puts a
buffer beside each macro's clock pins as a sink of the shared tree, and
balances each of those buffers to 25 ps before the register target at SS.
That is about 13 ps at FF, where the SRAM hold binds, and it costs the
stages that end at a macro input the same amount of setup while the stages
that start at a macro output gain it. The offset rests on the macros'
typical-only view, so it is an estimate. ``report_macro_clocks`` prints each
SRAM clock pin against the register mean at SS and FF in the tree and
global-route logs, and the SRAM paths are signed off with the rest.

Known limits of OpenSTA in shift
--------------------------------

With ``scan_en`` held at 1, every ICG has its test enable at 1, and OpenSTA
then passes no rising edge through it. Plain sessions in ``shift`` leave
every register behind a clock gate untimed, while sign-off times them. A flow that repairs timing should read
the ``func`` SDC, or a copy with ``scan_en`` left free.
