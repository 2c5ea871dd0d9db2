Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements and working concrete cases through it. Each row is a fault that
was shown with a failing case, the change made to the plan, and the bench
run (``+test=NAME``) or flow run that shows the fix.

First review
------------

==== ========================================== ======== ============================================== ========================================
ID   Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ========================================
R1   A flow sending every 1 to 4 cycles always  high     One read-modify-write lane; every operation    spacing, sweep_wrap, ring_busy
     had an operation in flight, so a separate           refills its own entry from the elapsed time
     refill lane skipped it: after the burst             first. The sweeper uses free cycles, with a
     every packet was dropped, the last-update           forced cycle after 65,536 without one; a ring
     field wrapped after 2^26 cycles and a ring          command gets one after 64.
     write to it was never served.
R2   Bucket read, then profile read, then a 16  high     Profile read in B3 and B4, a two-step multiply Placed timing of frl_bank at SS, trial
     x 16 multiply, add and cap in one cycle             in B5 and B6; the time is settled at issue,    placement record
     needed at least 750 ps after 480 ps of              only tokens are forwarded, and the loop holds
     macro reads.                                        one carry chain.
R3   Two back-to-back over-limit packets of a   high     The free map offers a slot a cycle ahead and   tarpit_slots
     tarpit flow: the second saw the forwarded           the loop writes flag and slot with the tokens,
     tokens without the flag and took a second           so the second packet sees them.
     slot, leaking one slot per event.
R4   Headers and jobs paired by order alone: a  high     A job carries the packet's sequence and        reset_core, headers
     core reset while headers are owed, or one           acknowledgment numbers; a header is matched to
     lost header, misaligned every later ACK.            a job by them; a job times out.
R5   The later window rule (halving) could not  high     The window travels from the tarpit entry in    mixed, tarpit_slots; the ECO patch
     reach the ACK without new ports on three            the response and the job; the lane inserts it  touches frl_bank alone
     levels.                                             and folds it into the checksums.
R6   Slots were freed only past the retry       medium   An age per slot, cleared by each tarpitted     ageing, tarpit_slots
     limit, so 256 silent peers held every slot          packet and advanced on a configured tick; a
     for ever.                                           slot is freed on age-out, retry limit or RST,
                                                         and a SYN starts a fresh entry.
R7   26 macros at 4 mW fed at one point a bump  high     Each rail's bumps on their own 50 um pitch,    signoff ir at each level and the IR
     on a shared grid dropped about 2.3% at the          fed as the points on its M9 straps under the   split script
     top alone against a 2% share.                       16 um pad, M8 bands joining the M9 straps
                                                         over the partitions, and an M7 tap to the
                                                         middle of each partition supply pin. The
                                                         split is 1.0% in a partition and 2.0% at the
                                                         top.
R8   A core reset after the core side           medium   Both ends of every crossing are cleared by     reset_core, reset_ring
     acknowledged a read returned zero data as           either reset, the crossing stays closed until
     good; a ring reset alone left a toggle              both sides are out of reset, and an access
     handshake out of phase.                             caught by a reset reports failed.
R9   A second frame for a node still holding    medium   Such a node passes the frame on with a busy    ring_busy
     the first overwrote or lost it.                     status; ring commands on a bucket have a
                                                         bounded wait.
==== ========================================== ======== ============================================== ========================================

Second review
-------------

==== ========================================== ======== ============================================== ========================================
ID   Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ========================================
S1   One lost header: every later header was    high     On a mismatch the header is held and compared  headers
     compared with the lost header's job,                with the younger waiting jobs in order; a
     mismatched and dropped, so all 64 slots             match drops the older jobs; the header is
     filled and the pattern repeated for as              dropped only if none matches.
     long as the tarpit load lasted.
S2   ACKs were built from the packet's own      high     Tarpitted data is never accepted, so the       tarpit_slots, mixed
     numbers, so a second segment in flight was          expected sequence never advances; the job
     acknowledged and the peer never resent the          carries the entry's expected and own numbers
     first.                                              for the frame and the packet's only for
                                                         matching the header.
S3   A slot freed past its retry limit could be high     A release is a lane operation that clears the  tarpit_slots
     taken by a new flow while younger packets           flag if the bucket still holds the slot; the
     of the old flow still carried it,                   slot returns to the free map only after that
     corrupting the new flow's entry.                    and after every older packet has left the
                                                         tarpit unit.
S4   A packet close behind a ring write of its  medium   The profile number is settled at issue by the  ring_busy
     bucket's profile wrote the old profile              same bucket comparison as the time and comes
     back, silently undoing the write.                   from the pending write.
S5   Ten new tarpit flows in one bank on        high     A slot is taken only when the tarpit unit can  tarpit_slots
     consecutive cycles needed updates three             take its first update at once; otherwise the
     times faster than the unit, so jobs came            packet is tarpitted without a slot (reason 1)
     up to 18 cycles after their verdicts.               and its next packet tries again.
S6   With the descriptor's arrival time as the  high     Every operation takes its time from one        spacing, backpressure
     refill time, a packet held back by                  clk_core counter in the bank at issue; the
     verdict_ready could run time backwards and          arrival time is only a tag returned in the
     fill an empty bucket.                               verdict.
==== ========================================== ======== ============================================== ========================================
