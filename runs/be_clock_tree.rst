Clock tree: macro clock pins and port buffers
=============================================

The tree stage (``flow/be_cts.tcl``) builds one tree for ``core_clk`` and
one for ``apb_clk`` on the placed database, with BUFx12 and BUFx8 LVT
buffers and clock wires estimated on M5. The ten SRAM clock pins are taken
off before the tree is built, because the tree builder would otherwise give
them a macro tree of their own, and they are hung back on the register tree
afterwards. Timing is then repaired at SS and FF in one session.

Macro clock pins
----------------

Four ways of hanging the macros back on the tree were tried. The first put
each clock pin straight on the nearest register leaf net. The nearest leaf
driver was 29 to 49 um from the pins, and the corner-turn banks arrived last
of all sinks::

  u_corner_turn.gen_bank\[0\].u_sram.u_macro/wclk on clknet_4_15_0_clk_regs, 48.7 um from its driver
  145.83  443.30 latency   (min at a flop, max at u_corner_turn.gen_bank[6].u_sram.u_macro/rclk)

A buffer of its own for each macro fixes the load but not the wire. Placed on
the leaf driver's spot, a BUFx12 still had the whole 40 um wire in front of
two 25 fF pins::

     2   59.39   56.29   38.17  331.07 ^ macro_clkbuf_49812/Y (BUFx12_ASAP7_75t_L)
                187.84   81.20  412.27 ^ u_corner_turn.gen_bank[3].u_sram.u_macro/rclk (fakeregfile_128x64)

With the macros that late, hold repair began at -19,700 ps of hold TNS, most
of it at the macro address and data inputs, which carry 50 ps of hold in the
typical-only view.

The buffer therefore sits beside the clock pins. Fed from two levels above
the leaf, it slowed the upper net that it shares with ordinary leaves, and 15
port registers fell more than 30 ps from the mean (worst +84 ps). Fed from
the net that feeds the nearest leaf buffer, the macro sits at leaf depth and
the upper tree is undisturbed. That is the version kept.

Port buffers
------------

The placed database has no buffer at its ports, so ``scan_in[4]`` drove the
SI pin of ``u_core_reset_sync.stage1`` straight from the pin. Hold repair
stayed at that endpoint for thousands of iterations::

   2130 |      14 |    2459 |            0 |    +1.8% | -68.350 | -2664.409 | u_core_reset_sync.stage1$_DFF_P_/SI

``buffer_ports -inputs -outputs`` now runs before the tree (168 input and
117 output buffers). Sign-off also asks for a buffer at every switching port.

Results
-------

=============================== =========== =========== ===========
figure                          first try   BUFx12 at   kept
                                (leaf net)  leaf spot   version
=============================== =========== =========== ===========
latest core_clk sink, SS        443 ps      412 ps      390 ps
register mean latency, SS       307 ps      318 ps      318 ps
port registers over 30 ps, SS   7           9           10
setup WNS after tree, SS        -25.9 ps    -16.2 ps    -4.0 ps
hold WNS after tree, SS / FF    -101 / -79  -78 / -91   -83 / -70
=============================== =========== =========== ===========

The first column comes from a trial placement of an earlier netlist and is
only indicative. After repair the kept version reads a setup WNS of -2.7 ps
(TNS -3.4 ps) at SS and a hold WNS of 34.1 ps at SS and 16.8 ps at FF. Hold
repair inserted 9,459 buffers, 6.8% of the cell area, and utilization rose
from 50% to 55%. The latest sink is ``u_core_reset_sync.stage1`` at 390 ps,
72 ps after the mean.

The ten port registers that remained more than 30 ps from the mean are moved
to nearer leaves at the start of the global-route stage, which left one
(``u_core_reset_sync.stage1``, +44 ps) with no better leaf within 60 um.
That register still misses the 30 ps window.

Scan chains in leaf order
-------------------------

At ``BATCH_LINES`` = 16 the tree stage read about 250 ps of skew, which was
first taken for a gap between gated and free branches. That figure mixed the
corners, since the session had SS and FF loaded: its minimum (158 ps) was an
FF arrival and its maximum (393 ps) an SS one. Read at SS alone on the trial 4
tree, the 7,145 ``core_clk`` registers arrive between 291 and 357 ps (mean
333 ps, standard deviation 10 ps), the 6,968 behind clock gates and the 177
without one alike. The balanced levels work as intended.

The hold cells had another cause. Of the 6,013 that the functional repair
inserted on trial 4, 4,968 sat in front of an SI pin, and the shift repair
added 5,392 more, nearly all on SI pins too. The chains are stitched by
location before the tree exists, and the tree then clusters each gate's
registers onto leaves of their own, so 6,002 of the 7,271 chain hops joined
two leaves. Read before repair at FF::

  hops inside one leaf     1,269   worst hold slack +13.8 ps, none under 10 ps
  hops between leaves      6,002   4,229 under 10 ps, 921 negative, worst -41 ps

``flow/scan_order.tcl`` now runs after the tree. It keeps each chain's flops
and ports, orders them leaf by leaf in the same up-and-down walk of the
strip, and keeps a synchronizer's first stage off the chain's end. On the
current RTL it left 1,508 hops between leaves of 5,973. A hop inside one leaf
still has 13 to 20 ps of hold slack at FF (4,088 of 5,749 between 15 and
20 ps), so a 20 ps margin paid about 4,000 cells for those hops alone. Every
stage now repairs hold to 10 ps and leaves what extraction shows to the ECO
stage.

=============================== ============== ============== ==============
current RTL                     location order leaf order,    leaf order,
                                (10 / 20 ps)   20 ps          10 ps
=============================== ============== ============== ==============
hold cells, tree stage          6,089          8,054          2,372
of them on SI pins              4,855          6,192          .
hold cells, shift stage         5,421          not run        57
all hold cells on SI pins       .              .              936
utilization after shift         55%            54% (tree)     52%
setup WNS after tree repair     +3.5 ps        +3.5 ps        +3.5 ps
hold WNS after shift, FF        19.5 ps        .              10.0 ps
=============================== ============== ============== ==============

The first column is the tree stage as committed before this change (10 ps
in the tree stage, 20 ps in the shift stage). The port registers stay
within 30 ps of the mean at SS in every column (worst 29.7 ps in the first
and 27.4 ps in the last). These figures come from
placement estimates with the macros' typical-only view, so the SRAM paths in
them are estimates.
