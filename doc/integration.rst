Crockett-FRL integration notes
==============================

frl_top is a hard block of 382.86 x 202.5 um in ASAP7, one for each 400G
port group, so the chip places it eight times. It runs at 1.06 GHz at the
slow corner (SS, 0.63 V, 100 C). Signals are routed on M1 to M7, and M8 and
M9 carry power. The parser, the queue manager, the packet buffer and the
egress neighbour all connect on the north edge. The configuration ring, the
clocks, the resets and scan are on the west edge. Inside, the four
placements of the bank partition (u_bank0 to u_bank3, each a frl_bank) and
the ACK partition (u_ack, a frl_ack) stand in one row under a strip of the
top's own logic. Ports, frame formats and registers are given in the
interface specification, and the floorplan and clocking in the plan.

Hand-off views
--------------

``make handoff`` copies the views of the frozen design into
build/handoff/frozen/NAME/ for NAME in frl_bank, frl_ack and frl_top, and
``make handoff-eco`` copies those of the ECO into build/handoff/eco/NAME/.
The targets are kept in handoff.mk, which the Makefile includes. They build
nothing, so they are run after ``make signoff`` (and after the ECO's own
build for the ECO set). The ECO changes the bank, and the top that holds
it, so the ECO set takes these two levels from the ECO's build folder
(``ECO_BUILD``, build/eco/build unless set) and frl_ack from the frozen
build. A view that is missing or empty stops the target with its name, and
no set is left behind. Each set gets a MANIFEST.tsv, written by
scripts/manifest.py, with the name, size in bytes and SHA-256 of every file,
so a copy can be checked after transfer.

Every level delivers the same files:

==================== =========================================================
File                 Content
==================== =========================================================
6_final.gds          Layout. The memories are empty cells (see Memories), and
                     the top's GDS holds the partitions' own.
NAME.lef             Abstract with pins and obstructions
NAME.ss.lib          Timing view at SS
NAME.tt.lib          Timing view at TT
NAME.ff.lib          Timing view at FF
6_final.v            Netlist, without fill, decap and tap cells
NAME.spef            Parasitics from the kit's extraction rules. The kit has
                     one set of rules, so this one SPEF serves every corner.
6_final.func.sdc     Constraints of the functional mode
6_final.shift.sdc    Constraints of the scan shift mode
==================== =========================================================

The file list is the variable ``HANDOFF_FILES`` in handoff.mk, with NAME
standing for the level. The SDC files are written with propagated clocks.
Each port budget in them counts from a reference register pin, the one whose
clock arrival is nearest the level's mean at every corner (at the top this
was ``u_verdict_queue.entries[0].response_store[2]_reg/CLK`` in the e9eaf3a
build). The budgets below are the same numbers, counted from that mean.

Pins
----

All 778 signal pins of the north edge are on M5, 0.024 x 0.384 um. The
descriptor and verdict pins stand at a pitch of 0.384 um over the middle of
the four banks, where the dispatcher and the merge sit. The header and ACK
pins stand at 0.192 um and end 2.16 um from the north-east corner, over the
ACK partition. The 67 west pins are on M4 at 0.48 um pitch, from 2.16 um
below the north-west corner downwards. In the routed top, for example,
desc_valid is at x = 87.372 um and ack_last at x = 380.508 um.

The order follows the parser's and the egress neighbour's own pin order, so
that their buses run straight in:

.. include:: pin_order_table.rst

The table is written by scripts/pin_table.py from flow/pin_order.txt, which
the floorplan reads. ``python3 scripts/pin_table.py --check`` fails when the
table no longer matches the pin order, and ``make handoff`` runs it first.

Clocks and resets
-----------------

============ ============ ==================================================
Clock        Period       Use
============ ============ ==================================================
clk_core     943.4 ps     Every data port, the traffic logic and the
                          configuration registers
clk_ring     8 ns         The configuration ring, asynchronous to clk_core
both         10 ns        Scan shift (scan_en at 1)
============ ============ ==================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode and at
every corner, FF included. Each ring node crosses between the two clocks in
two-flop synchronisers with held handshake data, so the chip needs no
relation between them.

============================================== ============ ===================
Ports                                          Domain       Note
============================================== ============ ===================
desc_*, verdict_*, hdr_*, ack_*                clk_core
ring_in_*, ring_out_*                          clk_ring
scan_in, scan_out bits 0, 2, 6, 10, 14 and 18  clk_ring     Ring chains
Other scan_in, scan_out bits                   clk_core
rst_core_n                                     clk_core     Asynchronous
rst_ring_n                                     clk_ring     Asynchronous
scan_en                                        static       0 in operation
============================================== ============ ===================

Both resets are active low and may be asserted asynchronously. Every level
synchronises each of them with two flops of its own clock, so every reset
acts synchronously inside. Both clocks must run while either reset is
asserted, and a reset must be held for at least 32 ns (four cycles of
clk_ring).

A core reset alone clears the traffic logic and every configuration
register, which lives in clk_core, so the chip must configure the block
again after it. When it ends each bank clears its memories in 128 cycles.
Until then desc_ready and hdr_ready stay low, and every ring node answers
busy. A ring reset alone clears the ring transport only. Frames in flight
are lost, and ring_out_valid stays 0 until two clk_ring cycles after the
reset ends. Traffic and configuration are untouched. The interface
specification (Clocks and resets, Ring) gives the full rules.

Port budgets
------------

A budget is the time that the chip's side of a port may take, counted from
the mean arrival of the clock at the block's registers. The minimum is 0 ps
for every port, so the block meets hold with no delay at all on the chip's
side. Every input is timed with a BUFx2_ASAP7_75t_R driving it and every
output with a load of 10 fF.

================================= ===== ======== ========================
Top pins                          Dir   Clock    Outside, functional mode
================================= ===== ======== ========================
desc_valid, desc_data             in    clk_core 376 ps
desc_ready                        out   clk_core 376 ps
verdict_valid, verdict_data       out   clk_core 423 ps
verdict_ready                     in    clk_core 423 ps
hdr_valid, hdr_data, hdr_last     in    clk_core 470 ps
hdr_ready                         out   clk_core 470 ps
ack_valid, ack_data, ack_last     out   clk_core 470 ps
ack_ready                         in    clk_core 470 ps
ring_in_*, ring_out_*             both  clk_ring 3.6 ns (45%)
================================= ===== ======== ========================

Scan pins carry no data in the functional mode. In scan shift mode every top
pin, scan pins included, has 3 ns of the 10 ns period outside.

Inside, each partition's ports are budgeted against the top in the same way.
The plan (Partition port budgets) derives these shares. They are listed here
as the partitions' constraints set them, and the ECO keeps them:

========= ========================================= ===================== ========
Level     Ports                                     Outside               Inside
========= ========================================= ===================== ========
frl_bank  req_valid, req_data, req_ready,           566.0 ps (60%)        349.4 ps
          rsp_valid, rsp_data
frl_ack   job_valid, job_data                       471.7 ps (50%)        443.7 ps
frl_ack   free_valid                                566.0 ps (60%)        349.4 ps
frl_ack   hdr_valid, hdr_data, hdr_last, hdr_ready, 283.0 ps (30%)        632.4 ps
          ack_valid, ack_data, ack_last, ack_ready
both      scan_in, scan_out bits 1 to 3             566.0 ps (60%)        349.4 ps
both      ring_in_*, ring_out_*, scan bit 0         3.6 ns (45% of 8 ns)  4.4 ns
both      every port in scan shift mode             4 ns                  6 ns
========= ========================================= ===================== ========

The inside figure is the period less the outside budget and the 28 ps of
setup uncertainty.

Scan
----

The top has 22 chains, two of its own and four through each partition.
Chain 0 of every level is its clk_ring chain, and scan_in and scan_out bit k
are the two ends of the top's chain k. Every scan flop is an SDFH,
which has only an inverted output, so a chain of odd length returns its data
inverted.

============= =============================== ======== ======== ========
Bits          Chains                          Clock    Flops    Inverts
============= =============================== ======== ======== ========
0             top chain 0                     clk_ring 81       yes
1             top chain 1                     clk_core 5,228    no
2, 6, 10, 14  chain 0 of u_bank0 to u_bank3   clk_ring 103      yes
3, 7, 11, 15  chain 1 of u_bank0 to u_bank3   clk_core 926      no
4, 8, 12, 16  chain 2 of u_bank0 to u_bank3   clk_core 926      no
5, 9, 13, 17  chain 3 of u_bank0 to u_bank3   clk_core 927      yes
18            u_ack chain 0                   clk_ring 87       yes
19            u_ack chain 1                   clk_core 3,925    yes
20            u_ack chain 2                   clk_core 3,925    yes
21            u_ack chain 3                   clk_core 3,926    no
============= =============================== ======== ======== ========

That is 28,700 scan flops. The longest chain, 5,228 flops, takes 52.3 us to
load at the 100 MHz shift clock. The two-flop synchronisers are left out of
the chains. The chains are stitched by location after placement, so their
lengths follow the netlist, and each build lists every chain in scan order
in build/NAME/scan_chains.txt. The lengths above are those of the routed
netlists at e9eaf3a, through which scripts/scan_flush.py shifted a pattern
and found every chain intact. Capture is timed by the functional mode.

Memories
--------

The block holds 26 memory macros, all taken from the ASAP7 platform:

================== ===== ==================================================== =======================
Macro              Count Instances                                            Use
================== ===== ==================================================== =======================
fakeregfile_128x64 16    u_bucket0.u_macro to u_bucket3.u_macro in every bank Token buckets
fakeregfile_32x46  4     u_profile.u_macro in every bank                      Rate and burst profiles
fakeram_256x128    4     u_tarpit.u_macro in every bank                       Tarpit connections
fakeram7_64x256    2     u_first_memory.u_macro and u_second_memory.u_macro   Header store
                         in u_ack
================== ===== ==================================================== =======================

The two register files have one read and one write port on clocks of their
own, and the two RAMs a single port.

Note that these models are typical-only and abstract. Each macro has a LEF
and one typical Liberty view, which the flow uses at every corner, and no
layout, so its cell in the GDS is empty and the DRC and LVS of the block
take it as its LEF pins. The constraints give the macros 10% of delay
variation, early and late, for the missing corners. Every timing figure on a
path through a macro, and every power and IR figure, is therefore an
estimate. The chip must put real memories of the same size and pins in
their place, and their timing and power must then be checked again.

Power and IR drop
-----------------

The top carries power on M8 and M9 straps of 2 um at 6.4 um pitch. Its
supply pins are the M9 straps, which take the chip's bumps directly. Each
rail's bumps lie on a 50 um pitch, the rails interleaved by rows, VSS
25 um north of VDD, 32 bumps of each rail with 16 um pads (the
Crockett-FRL plan, section Power and IR, gives the map), and the chip must
place its bumps there. The partitions take their supply through via stacks
from M9 down to their M6 straps. Over the partitions, M8 bands between the
partitions' pin pairs join the M9 straps, and an M7 tap joins the middle of
each partition supply pin to a band. The chip must keep M8 and M9 over the
block free of its own wires.

The specification allows a static drop of 3% on each rail. The drops of the
two levels add, so the limit is shared out as 2.0% at the top and 1.0%
inside each partition. The analysis assumes 4 mW for every memory macro,
because the models carry no power, so every figure below is an estimate.
The top's figures come from its ir check fed at the bump points, each bump
as the points on its rail's M9 straps under its pad.

========= ============ ============ ============================ =========================
Level     VDD          VSS          Worst at                     Run
========= ============ ============ ============================ =========================
frl_bank  0.79%        0.80%        u_profile.u_macro            --release at 1e4efe2
frl_ack   0.29%        0.25%        see the run's ir report      --release at cdf6528
frl_top   1.87%        1.58%        middle of u_bank0's and      --release at 56c1910
                                    u_bank3's supply pins
========= ============ ============ ============================ =========================

The worst drops of a bank and of the top, added, come to an estimated 2.67%
on VDD and 2.37% on VSS (scripts/check_targets.py on the same runs), inside
the 3%, and each level is inside its share.

Sign-off status
---------------

Release 1.1 (ee3912e) is signed off at every level, for the frozen design and after
the ECO, and signoff/pending is empty. `signoff run --release` ended
SIGNOFF PASS on each configuration, and the clean `make signoff` of
80bd13b, on a fresh clone with an empty build folder at its start, rebuilt
every level's layout as those runs had it and gave the same verdicts and
figures:

========= ============================ ===========================================
Level     Run                          Verdict
========= ============================ ===========================================
frl_bank  --release at 1e4efe2         SIGNOFF PASS, and in the clean make
                                       signoff of 80bd13b
frl_ack   --release at cdf6528         SIGNOFF PASS, and in the same clean run
frl_top   --release at 56c1910         SIGNOFF PASS, and in the same clean run
========= ============================ ===========================================

================================ ========= ========= =========
Figure                           frl_bank  frl_ack   frl_top
================================ ========= ========= =========
Setup WNS at SS, both modes      +12.3 ps  +14.7 ps  +15.6 ps
Hold WNS at FF, both modes       +5.1 ps   +10.1 ps  +5.8 ps
Static IR drop, VDD and VSS      0.79%,    0.29%,    1.87%,
                                 0.80%     0.25%     1.58%
Detailed route violations        0         0         0
================================ ========= ========= =========

The top's IR drop is fed at the 32 bumps of each rail, as the grid above
describes. Flat timing of the top, with its partitions' netlists and
extracted parasitics, passes at SS and FF in both modes (setup +9.5 ps at
SS func, hold +3.7 ps at FF func, inside u_bank0's tarpit unit). Scan
flush passes on all 30 chains of the build.

After the ECO, the bank (frl_bank_eco, --release at cdb70f3) and the top
with the ECO bank in all four placements (frl_top_eco, --release at
56c1910) are SIGNOFF PASS, as in the same clean run: setup +5.0 ps and
hold +5.0 ps in the bank, setup +15.6 ps and hold +5.8 ps at the top, with
the frozen tables kept. Flat timing of the ECO build passes (setup
+5.0 ps, hold +3.5 ps), as do scan flush on its 26 chains and the
four-state reset simulation of the patched RTL.

Release 1.0 (dc8007b) carries the bank before the mend of the ring bucket
write and the top's earlier grid, with its IR drop analysed with every M9
strap held at the supply; its figures are in the README's section Release
1.0.

What stays open: one `make signoff` from a clean checkout takes longer
than a working session, and the bank's hold at FF is +5.1 ps alone (+3.7 ps
in flat timing). The README lists these with the other known misses.
