Build with the chain-hop hold margin
====================================

This is the third attempt at a main flow that clears the ECO stage's
triggers. The first 1.1 build (:doc:`build_1.1_first`) met the 12 ps hold
trigger at FF on 11 chain hops, all between two clock domains. Its hold
slacks were read at FF for every register data pin and SRAM input twice, on
the global-route database with its routed estimate and on the filled
database with the SPEF that the ECO stage extracted, with the same SDC and
no flow margins. The chain hops were split by whether the flop that drives
the scan input (through any buffers) hangs on the same clock gate or root as
the capturing flop:

========================== ====== ================ ============== ==========
hops                       count  loss over 5 ps   over 8 ps      under 12 ps
                                                                  extracted
========================== ====== ================ ============== ==========
between domains, or from   775    128              65             11
a port
inside one domain          6,498  4                0              0
========================== ====== ================ ============== ==========

The largest loss was 18.9 ps, on the hop from ``u_core_reset_sync.stage1``
into ``u_line_buffer.gen_seed_half[0].gen_seed[2].seed_q[2]``. Some of the
large losses come with a change in the two clock arrivals of up to 10 ps
(the seed gates' input wires read later when extracted), and some with none,
where the long data wire reads faster when extracted than estimated.

``efef50e`` gave the capturing flops of the hops between domains 15 ps more
hold uncertainty in the global-route repair (``widen_scan_hop_hold``, the
worst loss less the 4 ps between the flow's 16 ps and the trigger). A fresh
clone of ``efef50e`` with an empty build folder ran ``make final views
views-check final-picture floorplan-check scan-check layer-check slvt-check
xcheck batch-lines`` from 17:48:30 at 8 threads. Its stages before global
route gave the first build's hold-cell counts; their databases were not
compared.

================================ ========= ==========================================
stage                            time      notes
================================ ========= ==========================================
platform to detailed placement   11.0 min
clock tree                       11.7 min  1,604 hold cells, as the first build
shift                            1.5 min   85 hold cells
global route                     13.4 min  776 clock pins with the margin, 727 hold
                                           cells (first build: 495 and 5)
detailed route                   61.4 min  0 violations, 351,638 um of wire
fill                             0.3 min
ECO, functional round            74 min    1 cell new, 141 nets routed again in the
                                           second attempt (nine passes), after
                                           DRT-1231
================================ ========= ==========================================

The ECO stage read, on the extracted wires::

  ECO func before SS: setup WNS 42.9 ps, TNS 0.0 ps, hold WNS 36.7 ps
  ECO func before TT: setup WNS 152.9 ps, TNS 0.0 ps, hold WNS 22.0 ps
  ECO func before FF: setup WNS 211.2 ps, TNS 0.0 ps, hold WNS 11.2 ps

No chain hop was under the trigger: the worst read 12.9 ps at FF
(``u_forward.gen_stage[3].gen_c.c_q[24]``). The 11.2 ps is the SRAM read
address ``u_corner_turn.gen_bank[3]`` ``raddr_in[6]``, which had 27.8 ps on the
global-route estimate without the flow's margins and lost 16.6 ps, more than
the SRAM inputs' 10 ps. The round inserted one hold cell and routed in its
second attempt (DRT-1231 on ``u_forward.r0_tag[4]`` ``SI`` in the first, the
same pin as on the first build), and then read::

  ECO func after FF: setup WNS 211.0 ps, TNS 0.0 ps, hold WNS 11.3 ps

so the routed repair left hold under the trigger again. The shift round read
the same 11.3 ps at FF and repaired too (1 cell new, 144 nets routed again
in one attempt of five passes, 40 minutes), and after its route read
11.3 ps at FF again::

  ECO shift after FF: setup WNS 1065.9 ps, TNS 0.0 ps, hold WNS 11.3 ps

That is above sign-off's 10 ps, but the rounds' own 12 ps is not reached,
since a route moves what each repair gains. The build was stopped after
this round, before its final files.

This build was not carried on to sign-off or release: release 1.1 is the
first build's layout, whose ECO rounds were complete
(:doc:`release_1.1`), and the release flow goes back to the one without this
margin. The attempt moved the main flow's worst hold at FF after extraction
from 2.6 ps to 11.2 ps, for 232 more hold cells at global route, and left
the SRAM inputs' loss, whose cause is not known (CB-9 in
``doc/design_review.rst``), as the reason that the main flow still needs
the ECO round.
