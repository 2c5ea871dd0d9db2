Crockett-FRL plan
=================

Crockett-FRL rate-limits and tarpits TCP flows for one 400G port group of a
DDoS mitigation ASIC. The parser hands it one 192-bit descriptor a cycle. The
top sends each descriptor to one of four flow banks by the low two bits of
its flow index. The bank refills the flow's token bucket, subtracts the
packet length when the bucket holds that much, and returns a verdict: pass,
drop or tarpit. The top sends the verdicts to the queue manager in arrival
order. For a tarpitted flow the ACK partition builds an ACK with a small or
zero window from the packet's header and sends it on the egress bus. A
byte-wide register ring on its own clock configures every partition.

The block is built in ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V,
100 C). Ports, frame formats and registers are in the interface
specification. This document says how the block
behaves and how it is built.

Levels
------

====== ========== ================ =================================================
Level  Instances  Planned cells    Macros
====== ========== ================ =================================================
bank   u_bank0-3  22,000 each      4 fakeregfile_128x64, 1 fakeregfile_32x46,
                                   1 fakeram_256x128
ack    u_ack      19,000 (2 lanes) 2 fakeram7_64x256
top    frl_top    11,000 own       the five partitions
====== ========== ================ =================================================

Each memory sits behind a wrapper (frl_mem_*) with its own behavioural model
of the macro. ACK_LANES is a parameter of frl_ack with its default in the
RTL, since the top instantiates the partitions without overrides. The trial
synthesis gave 21,888 cells with one lane and 22,899 with two, so the default
is one lane, the count nearest the plan's 19,000 (the run record of the trial
synthesis has the figures).

Top
---

The top's stages, counted from the descriptor's transfer edge n:

===== ============================================================
Edge  Work
===== ============================================================
n     Input register takes the descriptor
n+1   Bank decode, verdict queue slot check, dispatch register
n+2   Bank request register (B1), see the bank pipeline
n+11  Bank response register (B10)
n+12  Verdict queue entry written with the response
n+13  Verdict output register; the merge hands the job to the ACK
      partition in the same edge
n+14  The queue manager takes the verdict
===== ============================================================

The latency from descriptor to verdict is therefore 14 cycles with no
contention, against the queue manager's 16.

Every bank has the same fixed latency and never stalls, so responses reach
the top in the order that the descriptors were sent. The verdict queue
(16 entries) holds, for each descriptor sent, the fields that the bank does
not return (flow index, length, arrival time, sequence and acknowledgment
numbers) and then the bank's response. The dispatcher sends a descriptor only
when a queue entry is free, which is the credit that keeps a bank's responses
from ever being refused. When verdict_ready is low the queue fills, the
dispatcher holds, the input register fills and desc_ready falls. The block
then holds 20 descriptors: two in the input register, 16 in the verdict
queue and two in the verdict output register. Sixteen
entries cover the 13-cycle loop from dispatch to the queue's release, so a
steady verdict_ready keeps one descriptor a cycle flowing.

The dispatcher holds a descriptor while its bank's req_ready is low. The
bank lowers it for single cycles only (forced lane cycles, below), so the
cost is one cycle on that bank's turn.

When the merge sends a tarpit verdict whose response has a job attached, it
passes the job to the ACK partition only if CONTROL bit 0 is 1 and a header
slot credit is left. Then, and only then, it sets ACK requested (reason 0);
otherwise the verdict goes out with reason 3 and ACK_DENIED_COUNT counts it.
The job carries the packet's own sequence and acknowledgment numbers (from
the queue entry) for matching the header, and the tarpit entry's numbers and
window (from the response) for the frame.

The verdict output register holds two verdicts. The merge decides on a job
(CONTROL bit 0 and a credit) as a verdict enters it, so under a
verdict_ready stall the job can reach the ACK partition before its verdict
leaves, and its timeout runs from then. JOB_TIMEOUT x 64 cycles must
therefore cover the queue manager's longest verdict_ready stall and the
packet buffer's header latency, or those ACKs are lost.

Bank
----

Pipeline
~~~~~~~~

One read-modify-write lane serves packets, the refill sweeper, ring bucket
commands and slot releases, one operation a cycle. B1 is the request
register at the partition's edge.

===== ======================================================================
Stage Work
===== ======================================================================
B1    Request register. Arbitration: the packet in B1 if any, else a
      release, a ring command or a sweep, in that order.
B2    Issue register: bucket address to the token macro. The operation
      takes its time from the bank's 26-bit cycle counter, which the core
      reset clears and which steps every clk_core cycle. It is compared
      with the six operations ahead of it, and the distance to the
      youngest older one on the same bucket is recorded.
B3    Token macro data. The entry's profile number and last update time
      are settled (from memory or the forwarded operation); profile
      address to the profile macro; elapsed time.
B4    Profile data: rate, burst, action.
B5    Rate times elapsed, first half.
B6    Product finished and saturated; burst minus refill, length minus
      refill, refill minus length and burst minus length prepared.
B7    The loop: forwarded tokens, flag and slot selected; add and cap,
      limit test, subtract; verdict; new tarpit slot taken.
B8    Token macro write; the tarpit unit takes the packet (memory read).
B9    Tarpit data; next tarpit entry and job.
B10   Response register; tarpit memory write.
===== ======================================================================

Forwarding
~~~~~~~~~~

An operation's read leaves the token macro at B2 and its write enters at
B8, so the six operations ahead of it can hold newer values of its entry than
the memory does. At B2 the lane compares the bucket with those six and keeps
the distance k (1 to 6) of the youngest match, or 0. Because the lane never
stalls and takes one operation a cycle, k stays valid down the pipe:

- at B3 the profile number and the last update time come from the operation
  k ahead (which is then in B(3+k)) rather than from memory. That operation
  has written, or will write, exactly these values, so a packet just behind a
  ring write uses the newly written profile.
- at B7 the tokens, flag and slot come from the operation k ahead, whose new
  values sit in a six-deep history of the lane's results (B8 for k = 1).

Only the k = 1 case is a one-cycle loop: B7's own result is selected back
into the entry register in front of B7 at the end of the cycle. That select
is known a cycle early, so its fanout stays off the loop, which holds one mux
level, one carry chain and the final select.

Refill and limit arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tokens and burst are in units of 1/1024 byte, the rate in units of 1/1024
byte a cycle. For an operation at time now on an entry last updated at last:

- elapsed = (now - last) mod 2^26
- refill = rate x elapsed (a 16 x 26 product, exact; any value of 2^24 or
  more is held at 2^24, which no burst reaches)
- available = min(burst, tokens + refill)
- need = length x 1024

Because the refill is exact and capped, refilling in two steps gives the same
tokens as in one. Sweeps therefore never change the outcome of a packet,
unless a ring write has set the last update time ahead of the present.
Elapsed then wraps to near 2^26, so a sweep before that time refills the
bucket to its burst. Otherwise sweeps only keep elapsed below 2^26.

The verdict, in order of precedence:

1. Tarpit flag set: tarpit. Tokens become available, nothing is subtracted.
2. Action 3: drop, reason 1. Tokens become available.
3. available >= need: pass, reason 0. Tokens become available - need.
4. Action 0: pass, reason 1. Action 1: drop, reason 0. Tokens become
   available.
5. Action 2 with RST: drop, reason 0. Action 2 otherwise: tarpit. A slot is
   taken if the free map offers one and the tarpit unit can take the first
   update when the packet reaches it (reason 0 or 3 after the update);
   otherwise reason 1 (unit busy) or 2 (no slot), and the flag stays clear.
   With the unit busy and no free slot, the reason is 1.

Every operation writes back its last update time as now. A sweep is a packet
of length zero that sends no response. A ring write sets the tokens, last
update time and profile, with no refill, and keeps the tarpit flag and slot
(see Tarpit unit). A ring read returns the entry as the lane sees it, after
forwarding and before any refill, and writes nothing.

The loop prepares, in B6, the values that do not depend on the forwarded
tokens t: burst - refill, need - refill, refill - need and burst - need.
Then t >= burst - refill selects the cap, where available is the burst; else
available = t + refill, and the limit test is t >= need - refill. The two
candidate results, t + (refill - need) and t + refill, are formed alongside.

Lane arbitration and forced cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet in B1 always takes the lane. Internal operations use the cycles
with no packet, in the order release, ring command, sweep. Each keeps a
count of the cycles it has waited. When a release has waited 16 cycles, a
ring command 64, or the sweeper 65,536, the bank lowers req_ready for one
cycle, so the next cycle has no packet and the waiting operation takes it.

The free cycle goes to the first waiting operation in that order, which is
not always the one that forced it. With two or more releases queued behind
a flood and a ring command waiting, a second release can take the cycle
that the command forced, and the command forces again two cycles later.
req_ready is never low in two cycles in a row, but it can fall every other
cycle. The front end holds three descriptors (the two input register
entries and the dispatch register), so one descriptor can meet at most
three of these stalls on its way into the lane, and its verdict then comes
after 17 cycles. We count forced lane cycles as contention for the bank's
lane. Without them the latency is 14 cycles, and the bench checks both
figures.

The sweeper walks the 512 buckets in order. With one forced cycle at least
every 65,536 cycles, every entry is visited within 512 x 65,536 = 2^25
cycles, half the range of the last update field. Only a flood on one bank
ever sees the bubble, which costs it one cycle in 65,536 (0.0015%). A ring
command costs at most one cycle in 64, and only while the host is using the
ring.

Tarpit unit
~~~~~~~~~~~

The tarpit memory (256 x 128, one port) holds one entry for each slot. The
unit takes one update at a time: read at B8, decide at B9, write at B10
(the retry and age increments are made in the write cycle from the
registered decisions), then free again. A free map of 256 bits tracks the slots, and a
priority encoder offers the lowest free slot one cycle ahead. Since at most
one slot is taken every three cycles, the offer is always ready again in
time.

When a packet with the flag set reaches B8 and the unit is free, the unit
takes it. With the unit busy, the packet keeps its tarpit verdict, changes no
tarpit state, gets no ACK and is counted (reason 1). An update:

- a new slot: the entry becomes valid, expected = the packet's sequence,
  own = its acknowledgment, window = TARPIT_WINDOW, retry 0, age 0, and the
  bucket is recorded. An ACK is sent.
- an invalid entry (the slot is being released): nothing, no ACK, reason 3.
- RST: the entry is invalidated and the slot released. No ACK, reason 3.
- SYN: a fresh entry in the same slot, as for a new slot. An ACK is sent.
  A packet with both RST and SYN acts as RST.
- sequence = expected (a retransmission): retry + 1. If that passes
  RETRY_LIMIT, the entry is invalidated and the slot released, with no ACK.
  Otherwise the window becomes 0 and an ACK is sent.
- any other sequence: an ACK with the current window.

Every update clears the age. Tarpitted data is never accepted, so expected
and own never advance: each ACK acknowledges the first sequence number the
peer sent and offers our same sequence number, and a real resend of the
first segment is what counts as a retransmission.

A release is an operation in the lane that clears the bucket's flag if the
bucket still holds that slot, and leaves the slot field as it was. It waits in a four-entry release queue, and the
unit takes no update while the queue is full. The slot returns to the free
map when the release reaches B10, after every packet issued before it has
left the unit.

A ring bucket write keeps the lane's flag and slot, forwarded like a
packet's, and can only clear the flag. When it clears a set flag, B8 hands
the bucket and slot to the unit as an end request, which waits in one
register and takes the unit ahead of packets and the ageing walk. It reads
the entry like a walk step and invalidates it and queues a release only if
the entry is valid and records that bucket. An entry that RST, the retry
limit or the walk has already ended, or that another bucket has taken since,
is left alone, so every slot goes back to the free map exactly once for
each time it was taken. The end can wait behind a full release queue, so
the arbiter holds the next ring bucket command of the bank until the
register is empty.

Ageing: when AGE_TICK is not 0, a tick comes every AGE_TICK x 1,024 cycles.
On each tick the unit walks the slots in order and, for each one in use,
reads the entry, adds one to its age and releases it when the age reaches
AGE_LIMIT (an AGE_LIMIT of 0 acts as 1). A walk step uses the unit like an
update, in a cycle when no packet needs it; one that has waited 64 cycles
takes the unit, and a packet arriving then is counted as busy. A tick during
a walk starts one more walk after it.

ACK partition
-------------

Jobs arrive from the top in verdict order, headers from the packet buffer in
the same order. Each job takes one of 64 header slots; the top's credits
guarantee one is free. A job is waiting until its header is stored, ready
until a lane takes it, and building until its frame has left.

Pairing: the first beat of a header is held in a register. With the second
beat, the header's sequence and acknowledgment numbers (bytes 38 to 45) are
compared with the oldest waiting job's packet numbers. On a match both beats
are written into the job's slot, the first into one fakeram7_64x256 and the
second into the other, at the slot's address, and the job is ready. On a
mismatch the beat is held (hdr_ready stays low) and compared with the next
younger waiting job, one job a cycle. A match with a younger job drops all
waiting jobs older than it (PASSED_COUNT) and frees their slots. A header
that matches no waiting job is dropped (MISMATCH_COUNT). So one lost header
costs the ACK of its own job and no others.

Timeout: the oldest waiting job is dropped, and its slot freed, once it has
waited more than JOB_TIMEOUT x 64 cycles; it is dropped no later than 66
cycles after that (TIMEOUT_COUNT). A job that times out behind older waiting
jobs is dropped no later than 66 cycles after it becomes the oldest.

Lanes: each of the ACK_LANES lanes takes the oldest ready job when it is
free, reads both beats of its slot in one cycle, and builds the frame in
eight cycles. Lanes take jobs in order and all take eight cycles, so frames
are finished in job order. The egress sends each frame as two beats, frames
in job order, and holds them under ack_ready. A lane is free for its next job
once its frame has been passed to the egress. The header port takes one
header every three cycles, since the second beat waits a cycle for its
compare. With ack_ready high each lane therefore builds one ACK every eight
cycles at one or two lanes, and three or four lanes build one ACK every
three cycles in all. A slot is freed when its frame's last
beat leaves the ACK partition, and free_valid rises at the edge after that
transfer.

free_valid carries one freed slot a cycle. Slots freed in the same cycle
are counted and sent in the following cycles.

A header write and a lane read that want the same macro in one cycle: the
write goes first, and the lane reads in the next cycle.

Ring
----

Each partition has one ring node, the same RTL everywhere. The frame format,
status codes and registers are in the interface specification. The node's
ring side captures the frame that it takes, answers accepted or busy in
byte 1 as the frame passes, and launches the access into clk_core through a
four-phase request and acknowledge handshake with held address and data. The
core side performs the access on its register block and returns the read
data with the acknowledge. Bucket commands and profile reads finish only
when the lane has done them, so the acknowledge waits for them. A profile
write goes to the profile memory's write port and takes no lane cycle.

Resets
------

A core reset alone (rst_core_n low, the ring running) clears every clk_core
register in every level. Configuration lives in clk_core, so the registers
return to their reset values and the counters to zero. When the reset ends,
each bank runs a memory initialisation sweep of 128 cycles that writes every
bucket to zero tokens, time 0, profile 0, no flag, and every profile to
zero (rate 0, burst 0, action 0: pass). The tarpit slots and header slots
are all free. Until the sweep ends desc_ready and hdr_ready stay low, and
every ring node answers busy. Descriptors in flight are lost without a
verdict; headers that the packet buffer still owes for verdicts sent before
the reset find no job and are dropped (MISMATCH_COUNT). An access that the
reset caught reports failed.

A ring reset alone (rst_ring_n low, clk_core running) clears the ring
transport in every level: frames in flight are lost, ring_out_valid is 0.
Each crossing is cleared at both ends, since the ring reset is synchronised
into clk_core; an access in progress reports failed. Traffic and
configuration are untouched.

Latency
-------

================ ======== ============================================
Stages           Where    Work
================ ======== ============================================
1, 2             top      Input register; decode, credit and dispatch
3 to 12          bank     B1 to B10
13               top      Verdict queue entry
14               top      Output register
================ ======== ============================================

Fourteen cycles leave two of the queue manager's sixteen for wire
pipelining. The tarpit job is attached to its verdict by B10, so it reaches
the merge with it.

Floorplan
---------

The die is a rectangle of about 2:1 with its long edge north. A north strip
holds the top's pin registers, dispatcher, verdict queue and merge, and
carries the horizontal buses. Under it the five partitions stand in one row,
bank0 to bank3 from the west and then the ACK partition at the east end,
under the header and egress pins. The ring, clocks, resets and scan pins are
on the west edge.

Every partition has the same core height, 168.21 um (623 rows). The bank
sets it: its west column holds the four token macros of 33.6 um and the
profile macro of 16.8 um, 151.2 um in all, plus a band for the ring pins and
the halos. The widths follow from the utilisation targets, with the cell area
taken after the scan flop swap:

========= ============== =============== ====== ============= =============
Level     Cells (um2)    Macros (um2)    Target Core width    Die (um)
========= ============== =============== ====== ============= =============
frl_bank  2,097.5        2,630.2         54%    52.056 um     54.216 x 170.37
frl_ack   5,640.2        3,112.2         52%    100.116 um    102.276 x 170.37
========= ============== =============== ====== ============= =============

For the bank, (2,097.5 + 2,630.2) / 0.54 = 8,755 um2 over 168.21 um gives
52.06 um. The top's row is 4 x 54.216 + 102.276 = 319.14 um of partitions,
four channels of 10.58 um (under the 12 um limit), a 10.8 um west margin for
the clock, reset, ring and scan pins and a 5.4 um east margin: a core of
378.54 um and a die of 382.86 um.

The strip's height comes from its worst vertical cut, which crosses two
banks' request and response buses (2 x 179 wires) and the job bus (146),
504 wires. Counting half of the M4 and M6 tracks as free for them gives 18.2
tracks a um, so the strip is 27.81 um, and the die 382.86 x 202.5 um, an
aspect of 1.89.

In a bank the token macros stand along the west edge and the tarpit macro
along the east edge, each turned so that its pins face the logic between
them. The loop of the lane is placed beside the token macros' pins. In the
ACK partition the two header macros stand at the east side, pins toward the
lanes. A cluster of spare cells (AND-OR gates, NAND, NOR, inverters and four
scan flops) sits south-west of the tarpit macro for the later change of the
tarpit rule.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Partition budgets count from the mean clock arrival at the registers, like
the pin budgets. The two sides of every partition edge share one period, and
the inside also carries the uncertainty. A request leaves the dispatch
register in the strip about 60 ps after the clock at SS, then runs up to
300 um along the strip and down to a bank's north edge, about 150 ps with
repeaters. Inside the bank every request bit goes straight into B1 and every
output leaves a flop, which needs a port buffer, a short wire and a setup
time, about 100 ps. So the bank's ports give 60% of the period (566 ps) to
the outside and keep 349 ps inside, about 250 ps to spare on each side.

Jobs reach the ACK partition across the same strip, but inside job_valid
enables one of 64 job entries, so the job interface is split evenly (472 ps
outside). free_valid leaves a flop and ends in the top's credit counter, so
it gets 60% outside. The header and egress interfaces face the top's pin
registers straight above the ACK partition, about 100 ps away, while inside
the second header beat is compared with a job and ack_ready steers the
egress. Those two get 30% outside (283 ps).

========= ===================== ==================== ====================
Level     Interface             Outside              Inside (less 28 ps)
========= ===================== ==================== ====================
frl_bank  req_*, rsp_*          566 ps (60%)         349 ps
frl_ack   job_*                 472 ps (50%)         443 ps
frl_ack   free_valid            566 ps (60%)         349 ps
frl_ack   hdr_*, ack_*          283 ps (30%)         632 ps
both      ring_*, scan chain 0  3.6 ns (45% of 8 ns) 4.4 ns
both      scan chains 1 to 3    566 ps               349 ps
both      every port in shift   4 ns                 6 ns
========= ===================== ==================== ====================

Ring ports take 45% of the ring period on each side of every edge, since a
hop across a channel uses little of it. In shift mode every partition port
gets 4 ns outside: the top's 3 ns plus the wire from the west pins.

Power and IR
------------

Partitions put their grid on M1 and M2 rails under M5 and M6 straps at
4.32 um pitch, so every macro has straps of both supplies over it, and their
supply pins are the M6 straps, a VSS and a VDD strap 0.096 um apart in every
4.32 um. The top carries power on M8 and M9 straps of 2 um, the widest that
the deck allows, at 6.4 um pitch, and drops via stacks from every M9 strap
through M7 onto the partitions' M6 pins. Apart from the taps below, M7
carries signals only.

Over a partition the stacks pass through M8, so the grid generator leaves
the top's M8 straps out there. A bump's pad covers at most two of the eight
M9 straps of its rail over a bank, and the others would take their current
only from M8 beyond the bank's edge. The top therefore draws an M8 band of
1.6 um in each gap between pin pairs, the nets taking turns, and joins it to
every M9 strap of its net that crosses it. A band keeps 1 um from the
stacks' M8 pads on both sides, as long M8 edges must. The ir check draws a
partition's current at the middle of each supply pin, so each pin also has
an M7 tap near its middle, up or down to the nearest band of its net.

The top is fed at bumps on its M9 straps. Each rail has its own square array
of bumps at a 50 um pitch. The two arrays share their columns and
interleave by rows, with VSS 25 um north of VDD, so the 382.86 x 202.5 um
die holds 32 bumps of each rail in eight columns and four rows, centred on
the die. A bump's pad is 16 um square and feeds the two or three straps of
its rail under it. The top's ir check takes exactly these points as its
sources, four micrometres apart along each strap under each pad, so the drop
along M9 and the spread through M8 from every bump count in the top's
figure. The chip must place its bumps on this map.

A cell inside a partition sees the top's drop and its own partition's added
together, so the 3% static drop of each rail is split between the levels:

========= ===== ==========================================================
Level     Share Path
========= ===== ==========================================================
top       2.0%  Bumps through M9 and M8, and the via stacks through M7,
                to the partitions' M6 supply pins and the top's own cells
partition 1.0%  M6 supply pins through M5 to the memories, and on through
                the M2 and M1 rails to the cells
========= ===== ==========================================================

The strap width and the row interleave come from a model of the two strap
layers of one rail, fed at the bumps' points, with the block's 278 mW drawn
evenly (scripts/grid_estimate.py). It gives the worst drop on M8 and M9 alone:

============== ============================= ======= =======
Straps         Bumps                         VDD     VSS
============== ============================= ======= =======
1.6 um, 6.4 um VSS offset in both directions 1.17%   1.70%
1.6 um, 6.4 um interleaved by rows           1.17%   1.24%
2 um, 6.4 um   interleaved by rows           0.93%   0.98%
============== ============================= ======= =======

With the arrays offset in both directions, VSS has only seven columns and
the west and east edges lie 39 um from its nearest bump. The model has M8
straps everywhere, as the bands give over the partitions, and leaves out the
via stacks, the pins and the top's own rails. The top's whole run at
cdf6528, fed at the bumps, reads 1.87% on VDD and 1.58% on VSS, worst at the
middle of u_bank0's and u_bank3's pins. With a bank's own 0.79% and 0.80% (its whole
run on the same build), a cell in a bank sees at most 2.67% and 2.37%. Inside a
partition most of the drop is at the memories,
whose M4 supply pins draw their current only through vias from the M5
straps above them. Every IR figure rests on the macros' estimated power and
is an estimate.
