Trial synthesis
===============

The first synthesis of every level at the slow corner (SS, 0.63 V, 100 C),
with `make synth-NAME` and the timing from `flow/synth_timing.tcl`
(OpenSTA on the mapped netlist, ideal clocks, 5% derates and 10% on the
macros). It set the ACK lane count and sent three groups of paths back to
the RTL.

Cell counts
-----------

Cells are standard cells of the mapped netlist, macros left out.

========= ====== ======================== =========================
Level     Plan   First synthesis, dcf9032 After RTL timing, dc03899
========= ====== ======================== =========================
frl_bank  22,000 14,838                   14,194
frl_ack   19,000 24,552 (2 lanes)         23,314 (1 lane)
frl_top   11,000 13,807                   13,847
========= ====== ======================== =========================

The whole block comes to 4 x 14,194 + 23,314 + 13,847 = 93,937 cells at
synthesis, against the plan's 118,000. Scan, clock trees and repair add to
that in the later stages. The bank is smaller than planned because the lane
keeps only what the loop needs in each stage. The ACK partition is larger,
since 64 job entries of 161 bits dominate it (about 12,000 flops).

ACK lanes
---------

The rule was to take the ACK_LANES value, from 1 to 4, that brings frl_ack
nearest 19,000 cells. At the first synthesis (mapped to ASAP7 cells) one lane
gave 21,888 and two gave 22,899. After the timing changes below, one lane
gives 23,314 and two 25,099. One lane is the default. A header takes at least
three cycles to be accepted, so three or four lanes would not raise the ACK
rate anyway. With one lane the bench's `ack_lane_interval_cycles` is 8.0.

Worst paths
-----------

============ ======= =================================================== ======== ======
Level        Before  Path                                                After    Fix
============ ======= =================================================== ======== ======
frl_top      -221 ps verdict_ready into the 32-bit verdict and ACK       +256 ps  a
                     request counters
frl_ack      -130 ps header macro data into the lane's IPv4 sum          +120 ps  b
frl_ack      -121 ps ack_ready into ACK_COUNT                            (above)  a
frl_ack      -116 ps hdr_data through the job compare into the entry     (above)  c
                     select
frl_bank     -28 ps  tarpit macro data into the retry increment          +1.4 ps  d
frl_bank     -11 ps  the k = 1 forward into the B7 entry (five buffers)   (above)  e
============ ======= =================================================== ======== ======

a. Every counter now counts a registered event, in two 16-bit halves.
b. The lane captures the header fields first and adds from operand
   registers loaded a step ahead; the IPv4 checksum is final at step 5.
c. The compare result became the last select into each register, between
   outcomes formed earlier in the cycle.
d. The tarpit unit registers its decisions and increments in the write
   cycle.
e. The result of the operation just ahead is selected into B7's entry
   register at the end of the cycle, with the select known a cycle early.

Each change kept the ports' behaviour, checked by the twelve bench runs and
by random comparison of the old and new module in Verilator. The bank's
remaining short paths are register to register (B5 partial products at
+1.4 ps, the ageing walk's free-map select at +36 ps, the B7 loop at
+55 ps). ABC maps up to its delay target of (943.4 - 60 - 28) / 1.05 =
815 ps, so register-to-register paths land close to zero at synthesis.

Not checked at this stage: hold (the ACK header port into the second
header macro shows -42 ps at synthesis, left to placement repair), and any
path through wires.
