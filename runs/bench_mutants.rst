Bench and mutants
=================

The bench is the top's, and each level draws its mutants from its own RTL.
The draw depends only on the RTL and the seed, so the release runs and the
runs below drew the same mutants, and we can follow every survivor of the
release runs by its number.

We ran, at each level and in the checkout's root,

.. code-block:: sh

   signoff run -j 4 signoff/NAME.toml --only design,bench,mutants,coverage --out OUT/NAME

with the bench of commit 4463440. The figures before are those of the
clean release runs of commit dc8007b, whose RTL and bench are unchanged up to
4f90eff.

========= =========== =========== =============== =============== =======
Level     All, before All, after  Control, before Control, after  RTL sim
========= =========== =========== =============== =============== =======
frl_bank  26 of 30    29 of 30    16 of 20        19 of 20        12.2 s
frl_ack   30 of 30    30 of 30    17 of 20        18 of 20        11.9 s
frl_top   28 of 30    28 of 30    18 of 20        19 of 20        12.9 s
========= =========== =========== =============== =============== =======

No mutant that the release runs caught is missed now. The bars are 26 of 30
and 14 of 20. Every run passes on the RTL without a mutant, and coverage
stays at 100% of lines and branches at every level (575 lines and 253
branches in the bank, 406 and 188 in the ACK partition, 955 and 412 at the
top). The workload run gives the same figures as before: 1000 descriptors
per 1,000 cycles, a latency of 14 cycles, an ACK lane interval of 8.0, the
workload from 14,212.9 ns to 33,091.9 ns and 44,355 cycles. The longest run
is still corners (206,042 cycles, 212 more for its new frames).

An earlier draw of the whole design (``--seed 2``, on an older bench)
caught 25 of 30, one short of the bar, which led to the refill
checks at 2^20 to 2^25 cycles and the release and forced-cycle checks.

The twelve runs together took 11.9 to 12.9 s of simulation, against 12.0 to
14.3 s before, well under the 40 s allowed. The time varies with the load of
the machine by more than the new checks add. With the forced cycle check
(below, commit 60d06e1) and the three levels run side by side, they took
23.9 to 27.4 s, against 16.6 to 19.9 s for a94e532 run the same way; the
mutant counts and coverage were unchanged. Three runs simulate more cycles
now:

============ ============= ============
Run          Cycles before Cycles after
============ ============= ============
headers      31,194        173,355
sweep_wrap   79,389        145,210
spacing      52,948        72,957
============ ============= ============

New checks
----------

Each check is in the bench and takes its expected values from the
specification. None needed a new case file.

============ ================================================================ ====================
Run          Check                                                            Catches
============ ================================================================ ====================
ageing       The forced walk check writes AGE_TICK 2 instead of 1, for which  frl_bank 1 and 109
             a tick counter stuck at its reset value still ticks. Two
             forced walk steps must be at least 64 cycles apart, since a
             walk step waits 64 cycles before it takes the unit.
corners      After the core reset, two writes of PROFILE_INDEX reach bank1    frl_bank 90
             and bank0 during their memory initialisation. Both must
             return busy and leave the register at 0.
spacing      In a bank with every slot free, 256 new tarpit flows four        frl_bank 18 and 19
             cycles apart must take slots 0 to 255 in order. Resets then
             end every slot, each flow passes a zero-length packet with
             its old slot still in its bucket, and the same flows over
             their limit again must take the slots in the same order.
sweep_wrap   After the case, 65,800 descriptors flood bank2, with a ring      frl_bank 105,
             bucket read 20,000 descriptors in. The command's forced cycle    frl_top 95
             is not a sweep, so exactly one forced sweep cycle must come
             65,500 to 65,800 cycles into the flood.
headers      Tarpit packets in all banks, with JOB_TIMEOUT 1 and every        frl_ack 100
             header withheld, until 65,600 jobs have gone out.
             TIMEOUT_COUNT must then count every job, so it carries into
             its upper half.
============ ================================================================ ====================

The slot map's two mutants each act on a single slot, because synthesis
splits the 256 compares: the returned mask of slot 120 and the taken mask
of slot 249. The slot order check ends every slot and reads back the slots
of the first, the 129th and the last flow in each round, so a mutant of any
slot's compare leaves the last flow without a slot.

The directed parts run after each case's own traffic and closing reads.
The slot order check needs a bank with all 256 slots free, which the
spacing run leaves.

Survivors
---------

These stay open as weaknesses of the bench.

========= ======= ===================================================================
Level     Mutant  Why no run sees it
========= ======= ===================================================================
frl_bank  10      The tarpit macro's enable stuck at 1 adds reads in cycles when the
                  unit neither starts nor writes. The unit only uses the read data
                  in the compute cycle, which always follows an enabled read, so
                  its decisions and writes are unchanged. The extra read data does
                  reach the bank's rsp_data (the job bits, from the write stage
                  register that loads every cycle), but only in responses without
                  a job, and the top loads its job register only when it sends a
                  job. No output of the top can show it.
frl_bank  95      The RST term of the retransmission test. An RST that matches the
                  expected sequence then also counts as a retransmission, but the
                  RST ends the slot anyway: no ACK, and the entry is written
                  invalid. Only the invalid entry's retry count and window differ,
                  and every later use of the slot starts a fresh entry that writes
                  every field. As for mutant 10, the window also shows in the
                  bank's rsp_data in a response without a job, which the top
                  ignores.
frl_ack   91      The IPv4 fold step 'step == 4' stuck at 1 folds the checksum sum
                  in every later step too. After the three additions the sum is
                  at most 0x6C627, two folds bring it under 2^16, and a fold of such
                  a sum changes nothing. The mutant is redundant logic.
frl_ack   95      A term of oldest_tick_valid. The mutant only times out the oldest
                  job late while a header search has moved past it, by at most
                  the length of one search (one job a cycle, fewer than 64 jobs),
                  and the job is then dropped as passed instead of timed out. The
                  specification allows a timeout anywhere within 66 cycles after
                  JOB_TIMEOUT x 64, and does not give the phase of the 64-cycle
                  timeout tick, so a test cannot say which count such a job must
                  land in.
frl_top   106     bank0's byte alignment term. bank0's ring input is the top node's
                  output register, which the same two-flop synchroniser clears on
                  the same clk_ring edge, and which stays 0 in the first cycle
                  after the reset because the top node is not yet aligned. bank0
                  therefore aligns on its first edge whatever the term does. It is
                  redundant in the assembled top.
========= ======= ===================================================================

Not run
-------

The ECO's bench, mutants and coverage with these checks are given in the
Results of Tarpit window ECO. The release's layout checks do not read the
bench and were not run again.

The same four checks and the lock check ran again on commit a94e532 (the
bench of 4463440 with one comment moved), with the same counts and 100%
coverage at each level. Gate-level simulation of every run, on the
synthesised and the final netlists of the build of record (2fa224b, which
the clean make signoff rebuilt identically), passed at every level, for
the frozen design and the ECO:

.. code-block:: sh

   signoff run -j 3 signoff/NAME.toml --only gatesim --out OUT/NAME

============ ================ ======= ===================
Level        gatesim          Time    Again on 60d06e1
============ ================ ======= ===================
frl_bank     24 of 24 passed  252 s   24 of 24, 222 s
frl_ack      24 of 24 passed  398 s   24 of 24, 337 s
frl_top      24 of 24 passed  256 s   24 of 24, 230 s
frl_bank_eco 24 of 24 passed  257 s   24 of 24, 225 s
frl_top_eco  24 of 24 passed  257 s   24 of 24, 228 s
============ ================ ======= ===================

The last column is the same run with the forced cycle check of commit
60d06e1, whose bench, mutants and coverage also gave the counts above.

The attempt on mutants 11 and 20 was not kept. The read sent after the ring
reset came back with its own data on the RTL, but the runs stopped before
the mutants could be judged. Flood descriptors to bank2 that met forced
cycles for both the releases and the command came back after 17 cycles, and
the bench, which then counted a descriptor as uncontended whenever
verdict_ready had been high for 24 cycles, failed them against the 16-cycle
limit. The check that now catches both mutants is described under "Ring
reset across a waiting bucket command".

Latency behind forced lane cycles
---------------------------------

A scratch probe of that flood traced the third cycle to the arbiter. It
grants each free cycle to the first waiting operation (release, then ring
command, then sweep), so with releases queued a second release takes the
cycle that the command forced, and the command forces again two cycles
later. req_ready never falls in two cycles in a row
(rtl/frl_bank_arbiter.sv, the req_ready register), but it can fall every
other cycle, and the front end holds three descriptors. Latency was 14 plus
the stalls of desc_ready in the six cycles after a descriptor was taken for
every flood descriptor of the probe, with up to four releases and the ring
command (and in 20 floods of 65,700 descriptors the sweeper too), and never
above 17:

=========================== ===== =========== ====================
Releases queued (+ command) Runs  Most cycles Descriptors at 17
=========================== ===== =========== ====================
0                           6     15          0
1                           240   16          0
2                           240   17          15
3                           240   17          46
4                           240   17          98
=========================== ===== =========== ====================

We count forced lane cycles as contention for the bank's lane, so the
16-cycle target holds with 14 cycles. The tarpit_slots run now checks the
case with three releases and the command over 40 phases of the RSTs. A
descriptor taken without a stall of desc_ready must get its verdict after
exactly 14 cycles, one with stalls after at most 14 plus one a stall and
17 in all, no two stalls may be adjacent, and at least one descriptor must
reach 17 (on 60d06e1: 240 at 15, 57 at 16 and 42 at 17). The adjacency
assertion fails, as the bench's older check does, on a scratch arbiter
whose req_ready stays low while force_cycle holds. The latency bound
itself has not been shown failing on a bad design.

Ring reset across a waiting bucket command
------------------------------------------

Mutants 11 and 20 of the top keep bank2's crossing from cancelling an
access that a ring reset caught: the cancelled flag is never set (11), or
the core side never sees the ring reset (20). The plan was to make the old
command's answer show up as the answer of a new access. That needs the new
access to reach clk_core while the old command still waits for the lane,
and we found it out of reach. In a scratch copy of the bench on the RTL, a
bucket command met a four-cycle ring reset one clk_ring cycle after it
crossed, and the first write that the node could take after the reset
reached clk_core 144 cycles after the command started. A flood of bank2,
with 106 slots ageing out at once to keep the release queue full, held the
command for 82 cycles, and it finished 92 cycles after it started. Releases
cannot hold it much longer. Once the command forces, every other lane cycle
is free, and the tarpit unit refills the four-entry queue at most once in
three cycles (the arbiter's coverage exclusion gives the same bound). The
specification's shortest ring reset is four clk_ring cycles, so the gap
cannot be closed within it.

The mutants show in another way. With either of them the cancelled command
still raises the acknowledge when it leaves the lane, for one clk_core
cycle, since the request has already fallen. If a clk_ring edge falls in
that cycle, the node sees its crossing busy for one clk_ring cycle. When
the first write after the reset has its byte 1 in that cycle, it comes back
busy and is dropped. The earlier record took such a busy as allowed while a
node finishes an access. We read the Ring section of the interface
specification the other way. A ring reset clears both ends of the crossing,
the caught access reports failed, and frames get busy only while either side
is in reset or the core side is starting up, or while the node holds an
access. None of these holds for the first write after the reset, so that
write must be accepted and carried out.

The ring_busy run checks this in 32 trials after its own directed part.
Each trial picks a clk_ring edge at its own phase within the clk_core
period, floods bank2 with zero-length packets, and sends a bucket read
(BUCKET_COMMAND 0) four clk_ring cycles later. rst_ring_n is held low for
four clk_ring cycles from one cycle after the command crossed, and a write
of PROFILE_INDEX follows two clk_ring cycles after it rises. A write taken
by the node must come back accepted, its result must be done with data 0,
and PROFILE_INDEX must read back the written value. A write dropped whole,
which the specification allows this close to the reset, is not judged, and
at least half must be taken. The old command finishes some 75 cycles after
it started, near that write's byte 1, and only the phases from about 0.6 of
a clk_core period put a clk_ring edge inside the one-cycle acknowledge.

On the RTL all 32 writes were taken and passed. With either mutant trials
19 to 26 came back busy, and the run stopped at eight failures::

   BENCH FAIL ring_busy at 58207217 (cycle 61660): trial 19: the first write to bank2 after a ring reset that caught a bucket command came back with status 2

We ran, on commit 9407f80,

.. code-block:: sh

   signoff run -j 4 signoff/NAME.toml --only design,bench,mutants,coverage --out OUT/NAME

at each level, with the figures before from the runs of commit 60d06e1.

========= ================ ================ ==================== ==================== ========
Level     All, before      All, after       Control, before      Control, after       Coverage
========= ================ ================ ==================== ==================== ========
frl_bank  29 of 30         29 of 30         19 of 20             19 of 20             100%
frl_ack   30 of 30         30 of 30         18 of 20             18 of 20             100%
frl_top   28 of 30         30 of 30         19 of 20             19 of 20             100%
========= ================ ================ ==================== ==================== ========

Only mutants 11 and 20 of the top changed, both now caught by ring_busy, and
no mutant that was caught before is missed at any level. The top's control
survivor is still 106. The
workload figures are unchanged (1000 descriptors per 1,000 cycles, 14
cycles, 8.0, 44,355 cycles). ring_busy simulates 78,558 cycles instead of
46,338 and took 1.2 s, and the twelve runs took 21.7 s together while the
ECO bench ran beside them.

The ECO's bench, mutants and coverage (make eco-bench) passed on the same
commit, with 29 of 30 and 19 of 20 for the ECO bank and 30 of 30 and 19 of
20 for the ECO top. The bench patch still applies with offsets alone, and
make eco-cases passes.

On commit 9605867 the top's lock, design, bench, mutants and coverage ran
again from the checkout, with the same counts (30 of 30, 19 of 20, 19.2 s
of simulation). Gate-level simulation of every run, the new trials among
them, passed at every level on the netlists of the build of record (24 of
24 each for frl_bank, frl_ack, frl_top, frl_bank_eco and frl_top_eco, 305
to 473 s at two threads each).

Bucket writes that end a tarpit connection
------------------------------------------

The interface specification now keeps a bucket's tarpit flag and slot
through a ring bucket write. The write sets the tokens, the time and the
profile, can clear the flag but never set it, and never changes the slot.
A write that clears a set flag ends the connection, and the tarpit unit
releases the slot once, whichever of RST, the retry limit, ageing or the
write ends it first. The RTL of 415fc83 still wrote the whole entry, so a
host that moved an open tarpit flow to a drop profile lost its slot for
good, and one that wrote back an old copy of an entry pointed the bucket at
a slot that another bucket held.

The checks went into tarpit_slots, since the bench already has its twelve
runs. The model takes the new rule and writes the run's steps.txt, which the
bench takes after a core reset at the end of the run:

- bank1: 256 buckets in turn take a slot on a tarpit profile and are moved
  to a drop profile by a write with the flag 0. FREE_SLOTS must read 256
  after the first and 2,000 cycles after the last, and bucket 450 must then
  take a slot (tarpit reason 0, FREE_SLOTS 255).
- bank2, with three flows on slots 0 to 2: bucket 10 takes slot 3, its
  entry is read, an RST ends it, bucket 20 takes slot 3, and the old copy of
  bucket 10 is written back. Bucket 10 must read flag 0, and its next packet
  must take slot 4 and get an ACK with its own numbers, while bucket 20 is
  still answered from its entry.
- bank2: a write with flag 1 and bucket 20's slot must leave bucket 30
  unflagged on slot 0.

Then the bench races writes that clear a flag in bank3 and counts the slots
after each race. A write reaches the lane 37 cycles after its frame has
left the host, which the bench measures first from a profile change under
packets every other cycle. The count is FREE_SLOTS plus the flagged buckets
among those with tarpit traffic since the reset, which must be 256, with no
slot held twice.

============== ======================================= ==================
Race           Offsets in cycles                       End request RTL
============== ======================================= ==================
RST            -6p -3p -1w 0w 1w 3w 6w                 every count 256
Retransmission -6p -3p -1w 0w 1w 3w 6w, RETRY_LIMIT 0  every count 256
Ageing walk    -10 -2 -2 7 7                           every count 256
============== ======================================= ==================

For the RST and the retransmission, the offset is that of the packet's
transfer edge from the first edge that sees the write, and p or w tells
which reached the lane first. For the walk, it is that of the write from
the walk step.

The ageing races run with AGE_TICK 3 and AGE_LIMIT 1. Packets every third
cycle with ACKs off keep the unit busy, so the walk step is forced after 64
cycles and shows as a verdict with reason 1, which places the walk. Each
write is then sent at the clk_ring edge nearest its offset, so it lands up
to four cycles from it.

On the RTL of 415fc83 (``signoff run signoff/frl_top.toml --only
lock,design,bench -j 2``, commit c47a904), eleven runs pass and
tarpit_slots stops after eight failures:

.. code-block:: text

   BENCH FAIL tarpit_slots at 62007217 (cycle 65686): steps.txt line 14: hop 2 address 0004 reads 000000ff, expected 00000100 under mask ffffffff
   BENCH FAIL tarpit_slots at 266335217 (cycle 282135): steps.txt line 1546: hop 2 address 0004 reads 00000000, expected 00000100 under mask ffffffff
   BENCH FAIL tarpit_slots at 267965728 (cycle 283862): steps.txt line 1554: verdict 3c434ec50064e132 (verdict 2, ack 0, reason 2, flow 709, length 100, time 3c434ec5), expected 3c434ec50064e126 under mask ffffffffffffffff
   BENCH FAIL tarpit_slots at 268303217 (cycle 284220): steps.txt line 1555: hop 2 address 0004 reads 00000000, expected 000000ff under mask ffffffff
   BENCH FAIL tarpit_slots at 269263217 (cycle 285236): steps.txt line 1558: hop 2 address 0012 reads 0004035d, expected 00840000 under mask fffc0000
   BENCH FAIL tarpit_slots at 275711217 (cycle 292067): steps.txt line 1597: hop 3 address 0012 reads 0384036c, expected 03040000 under mask fffc0000
   BENCH FAIL ack at 275743344: ACK frame 262 carries sequence ec585b41, acknowledgment 4dab4d26 and window 0400, expected 1b6f61f9, 2e1f7edc and 0400: ...
   BENCH FAIL tarpit_slots at 276679217 (cycle 293092): steps.txt line 1601: hop 3 address 0012 reads 0384037d, expected 04840000 under mask fffc0000

The first five are the 256 flows of bank1: one slot is lost with the first
flow and all of them with the last, and bucket 450 gets reason 2 and no
flag. The last three are the old copy in bank2: it reads back flag 1 on slot
3, and the next packet of bucket 10 is answered with bucket 20's numbers and
leaves it on slot 3. The races were not reached. In a scratch copy with no
limit on failures, every RST and retransmission race in which the write came
first left a slot out of the count (253 free and 2 flagged after the
first), and the ageing races passed, since the walk still frees the slot.

We ran the same bench on a merge with the RTL of 2cd004d, which adds the
end request:

=============================== ======================= =======================
Check                           RTL of 415fc83          With the end request
=============================== ======================= =======================
Bench, twelve runs              11 pass                 12 pass
tarpit_slots                    fails, 293,092 cycles   passes, 413,618 cycles
tarpit_slots simulation         3.7 s                   4.8 s (0.8 s before)
Twelve runs, simulation         16.5 s                  17.7 s (13.1 s before)
Top coverage, lines, branches   not run                 100% (973), 100% (425)
Bank mutants, all and control   not run                 29 of 30, 18 of 20
Top mutants, all and control    not run                 30 of 30, 19 of 20
ECO bench of the top            not run                 12 pass
=============================== ======================= =======================

The ECO bench is ``make eco-bench`` with ``ECO_LEVELS=frl_top
ECO_CHECKS=lock,design,bench`` on that merge, whose rtl.patch is the one
of 2cd004d. make eco-src applies every patch with no fuzz, and make
eco-cases passes.

The bank draw has a new survivor, 107 (control), the end's bucket compare
stuck at 1 ('stored_bucket == compute_bucket' in frl_tarpit_unit). We
found no sequence in which an end request meets another bucket's entry. A
write can only end a connection while the lane still holds the bucket's
flag, and the slot goes back to the free map only after a release has
passed the lane, which is after the write. The end is then already waiting,
and it takes the unit ahead of the first update of any new flow. The
compare therefore has no effect that an output shows, and the mutant stays
listed. The other survivors are 10 and 95 of the bank and bank0's byte
alignment at the top, as above.

Not run: gate-level simulation of the new steps and races, coverage at the
partition levels, and the ACK partition's mutants, whose RTL did not
change.

The bench reads two things that the specification leaves open. A bucket
that has never held a slot reads slot 0 after the initialisation sweep, and
a bucket keeps its old slot number, with the flag clear, after a release or
an end.

Result frames that meet the end of a read
-----------------------------------------

A node answers a result frame from the cycle in which byte 1 passes it.
The status comes from request and done in that cycle, and at the same edge
reply_done takes done, which chooses between the read's data and 0 for
bytes 4 to 7 (rtl/frl_ring_node.sv, the reply_done register). A node that
took reply_done at byte 0 instead, one line changed, passed all twelve runs
of commit 38a71e0. The two differ only when a read finishes at the edge
between byte 0 and byte 1 of a result frame for that node. The frame then
reports done with data 0, or, when the core side closes at that edge,
failed with the old data.

No run of the bench put a result frame there. On an idle node a read
finishes four clk_ring cycles after byte 7 of its frame has passed the
node. The ring accesses poll with exchanges, so the first result frame
follows the read frame at once, and its byte 1 passes two cycles after
byte 7, before the read can finish. The next result frame can only leave
the host once the whole exchange has come back, at least 15 cycles later.

The ring_busy run now checks this at each of the six hops, after its
other directed parts. Each trial starts at a clk_ring edge within 1/32 of
a clk_core period of a chosen phase (0 and one half), posts a read, then
sends 0 to 8 idle cycles and four result frames back to back. The top
reads CONTROL, the ACK partition JOB_TIMEOUT, and the banks BUCKET_LOW
after a write of a pattern whose bytes are all nonzero. Every result
frame must report pending with data 0 or done with the read's data, and
none pending after one has reported done. At one phase the read on an
idle node finishes in the same cycle in every trial, so as the idle
cycles grow, the first frame to report done moves one frame earlier
exactly once, in the trial whose byte 1 arrives in the first cycle after
the read has finished. Each hop must show such a trial.

============================== ========================= =========================
ring_busy                      Commit 38a71e0            Commit 162708d
============================== ========================= =========================
Simulated, wall time           74 us, 1.6 s              132 us, 2.9 s
Trials meeting the end         not run                   2 of 2 phases at each hop,
                                                         with 2 idle cycles
Node taking reply_done at      passes                    fails at every hop
byte 0
============================== ========================= =========================

With the fault, the trial with two idle cycles returns done with data 0
at every hop and phase, and the run stops after eight failures. From
``signoff run signoff/frl_top.toml --only design,bench`` on a clone of
162708d with that one line changed, ring_busy alone fails::

   fail run/test=ring_busy: BENCH FAIL ring_busy at 72167217 (cycle 76448): hop 0, 2 idle cycles: result frame 0 reported done with data 00000000, read 00000001

The check that some trial meets the end of the read failed as it should
on a scratch copy of the bench with only the first two idle counts, where
no trial does (``hop 0: no trial put byte 1 of a result frame in the
first cycle after a read had ended``, at every hop).

``signoff run -j 4 signoff/NAME.toml --only
lock,design,bench,mutants,coverage`` on 162708d at the three levels gave
the counts of the release runs: bank 29 of 30 and 18 of 20, ACK 30 of 30
and 18 of 20, top 30 of 30 and 19 of 20, with 100% of lines and branches,
the same survivors, and the workload's figures unchanged (1000
descriptors per 1,000 cycles, 14 cycles, 8.0, 44,355 cycles). The three
ran side by side with a build of the layouts, and the twelve runs took
32.3 s (top), 37.4 s (bank) and 40.8 s (ACK) of simulation; the ACK
partition's run noted that over 40 s makes gate-level simulation and
mutants slow. The top's runs took 27.9 s alone on 38a71e0, and ring_busy
adds about 1.3 s.

``make eco-bench`` applied every ECO patch with no fuzz, and the ECO bank
and the ECO top passed their bench and coverage, with 29 of 30 and 18 of
20 mutants for the ECO bank and 30 of 30 and 19 of 20 for the ECO top, as
in the release runs. In a first run the ECO bank caught 28 of 30: the
proof that its mutant 8 (the crossing's 'waiting && reg_done') changes no
output did not finish while a layout build loaded every core, and the
mutant counted as a survivor. Run again, the proof finished and the
mutant was replaced, as in the frozen bank's run.

A clean build of 162708d (``make -k -j3 signoff`` on a fresh clone) ran
the bank's and the ECO bank's whole sign-off with the new bench. Both
ended SIGNOFF PASS with the release runs' figures (runs/clean_162708d.txt):

============ ======== ==================== ======== ======= ========== ===
Level        gatesim  Mutants              Setup    Hold    Router     DRC
============ ======== ==================== ======== ======= ========== ===
frl_bank     24 of 24 29 of 30, 18 of 20   +12.3 ps +5.1 ps 0          0
frl_bank_eco 24 of 24 29 of 30, 18 of 20   +5.0 ps  +5.0 ps 0          0
============ ======== ==================== ======== ======= ========== ===

Router counts the detailed router's violations, DRC the deck's markers.
Gate-level simulation ran every run on the synthesised and the final
netlists, with the bank netlist in all four placements. The lock check
read not applicable, since the clone has no copy of the specification's
lock beside it.

Not run: gate-level simulation of the new trials on the ACK partition's
and the top's netlists, and those levels' whole sign-off runs with the new
bench, which need their layouts built again (the ACK partition's detailed
route alone takes 3.5 to 4.5 hours).
