Crockett-FRL interfaces
=======================

This is what is seen at the ports and registers of frl_top, frl_bank and
frl_ack. It is written to verify from. Bit 0 of every bus is the least
significant bit. Multi-byte protocol fields taken from a header are in network
order, with byte 0 of a beat in bits 7:0.

Clocks and resets
-----------------

========== ===== ============================================================
Port       Dir   Description
========== ===== ============================================================
clk_core   in    Core clock, 943.4 ps (1.06 GHz). Every data port but the
                 ring is synchronous to its rising edge.
clk_ring   in    Ring clock, 8 ns (125 MHz), asynchronous to clk_core.
rst_core_n in    Core reset, active low, asynchronous assertion allowed.
rst_ring_n in    Ring reset, active low.
scan_en    in    Scan shift enable. Held at 0 in functional operation.
scan_in    in    One bit for each scan chain.
scan_out   out   One bit for each scan chain.
========== ===== ============================================================

Every reset acts synchronously inside the logic. A reset acts from the third
edge of its clock after the pin falls, once the level's two synchroniser
flops have taken it. Until then the ports work as before. Both clocks must
run while either reset is asserted, and a reset must be held for at least
four cycles of the slower clock (32 ns), since each ring node takes the core
reset into clk_ring as well.

The top does not synchronise the resets for its partitions. It passes
rst_core_n and rst_ring_n unsynchronised to the reset pins of every bank and
of the ACK partition, and each partition synchronises them itself: two
clk_core flops for the core reset and two clk_ring flops for the ring reset.
The top's logic has a pair of the same synchronisers. Because each
synchroniser resolves the rising pin on its own, the levels can leave a reset
up to one cycle of that clock apart.

Scan chains never mix clock domains or levels. Chain 0 of each level is its
clk_ring chain and the others are clk_core chains. The chains invert, since
the scan flop has only an inverted output.

===== ========================== =========================================
Level scan_in and scan_out width Chains
===== ========================== =========================================
bank  4                          0 ring, 1 to 3 core
ack   4                          0 ring, 1 to 3 core
top   22                         1:0 the top's own (0 ring, 1 core), 5:2
                                 bank0, 9:6 bank1, 13:10 bank2, 17:14 bank3,
                                 21:18 ack, each in its level's chain order
===== ========================== =========================================

Top-level ports
---------------

=============== ===== ===== ==============================================
Port            Dir   Width Description
=============== ===== ===== ==============================================
desc_valid      in    1     Descriptor valid
desc_ready      out   1     Descriptor ready
desc_data       in    192   Descriptor, see below
verdict_valid   out   1     Verdict valid
verdict_ready   in    1     Verdict ready
verdict_data    out   64    Verdict, see below
hdr_valid       in    1     Header beat valid
hdr_ready       out   1     Header beat ready
hdr_data        in    256   Header beat, bytes 0 to 31 of the beat
hdr_last        in    1     Last beat of a header
ack_valid       out   1     ACK beat valid
ack_ready       in    1     ACK beat ready
ack_data        out   256   ACK beat
ack_last        out   1     Last beat of an ACK frame
ring_in_valid   in    1     Ring byte valid
ring_in_data    in    8     Ring byte
ring_out_valid  out   1     Ring byte valid
ring_out_data   out   8     Ring byte
=============== ===== ===== ==============================================

A transfer happens on a rising edge of clk_core at which valid and ready are
both 1. A source that raises valid holds valid and data until the transfer.
Ready may depend on nothing but the receiver's state, and valid never
depends on ready. The ring has no ready (see the ring section).

Descriptor
~~~~~~~~~~

=========== ===== =====================================================
Bits        Width Field
=========== ===== =====================================================
10:0        11    Flow index. Bits 1:0 select the bank, bits 10:2 the
                  bucket within the bank.
26:11       16    Packet length in bytes
58:27       32    TCP sequence number
90:59       32    TCP acknowledgment number
106:91      16    TCP window (carried by the parser, not used)
114:107     8     TCP flags: FIN bit 107, SYN 108, RST 109, PSH 110,
                  ACK 111, URG 112, ECE 113, CWR 114
146:115     32    Arrival time, returned in the verdict as a tag
191:147     45    Reserved, ignored
=========== ===== =====================================================

Verdict
~~~~~~~

Verdicts leave in descriptor order, one for each descriptor.

====== ===== =============================================================
Bits   Width Field
====== ===== =============================================================
1:0    2     Verdict: 0 pass, 1 drop, 2 tarpit. 3 is never sent.
2      1     ACK requested. The packet buffer must return this packet's
             header on the header port, in verdict order.
4:3    2     Reason, see below
15:5   11    Flow index
31:16  16    Packet length
63:32  32    Arrival time
====== ===== =============================================================

======= ====== ============================================================
Verdict Reason Meaning
======= ====== ============================================================
pass    0      The bucket held the length, and it was subtracted
pass    1      Over the limit, but the profile's action is pass
drop    0      Over the limit (action drop)
drop    1      The profile's action is drop-all
tarpit  0      Tarpit state updated and an ACK requested (bit 2 is 1)
tarpit  1      Not tracked: the tarpit unit was busy
tarpit  2      Not tracked: no free tarpit slot
tarpit  3      Tarpit state updated, no ACK: the packet ended the slot
               (retry limit or RST), the ACK builder had no free header
               slot, or ACKs are disabled
======= ====== ============================================================

Header and ACK frames
~~~~~~~~~~~~~~~~~~~~~

A header is two beats of 32 bytes (the first 64 bytes of the packet), with
hdr_last 1 on the second beat only. Headers come in the order of the
verdicts that requested them. The block expects Ethernet II, IPv4 with a
header length of 20 bytes, and TCP, so the fields lie at these byte
offsets from the start of the frame:

=========== ====================================
Bytes       Field
=========== ====================================
0 to 5      Destination MAC
6 to 11     Source MAC
12 to 13    Ethertype
14          IPv4 version and header length
15          Type of service
16 to 17    IPv4 total length
18 to 19    Identification
20 to 21    Flags and fragment offset
22          Time to live
23          Protocol
24 to 25    IPv4 header checksum
26 to 29    Source address
30 to 33    Destination address
34 to 35    TCP source port
36 to 37    TCP destination port
38 to 41    Sequence number
42 to 45    Acknowledgment number
46 to 47    Data offset and flags
48 to 49    Window
50 to 51    TCP checksum
52 to 53    Urgent pointer
54 to 63    Options or payload
=========== ====================================

A header of one beat, or of more than two, is taken whole up to its
hdr_last beat and dropped without pairing, and counts in MISMATCH_COUNT. The
job that waited for it is then passed or timed out like a job whose header
never came.

An ACK frame is two beats, with ack_last 1 on the second. It holds:

=========== ================================================================
Bytes       Value
=========== ================================================================
0 to 5      The header's source MAC
6 to 11     The header's destination MAC
12 to 13    The header's ethertype
14          0x45
15          The header's type of service
16 to 17    40
18 to 19    The header's identification
20 to 21    0x4000 (don't fragment)
22          64
23          6
24 to 25    IPv4 checksum, updated incrementally from the header's
26 to 29    The header's destination address
30 to 33    The header's source address
34 to 35    The header's destination port
36 to 37    The header's source port
38 to 41    The job's sequence number (the tarpit entry's own sequence)
42 to 45    The job's acknowledgment number (the entry's expected sequence)
46 to 47    0x5010 (data offset 5, ACK)
48 to 49    The job's window
50 to 51    TCP checksum of the new segment
52 to 53    0
54 to 63    0
=========== ================================================================

The IPv4 checksum is the header's checksum updated by RFC 1624 (equation 3)
for the words that change: bytes 14 to 15, 16 to 17, 20 to 21 and 22 to 23.
The TCP checksum covers the pseudo-header (source address, destination
address, zero and protocol 6, TCP length 20) and the 20 bytes of the new TCP
header, and is written as the one's complement of their one's complement
sum (0x0000 when the sum is 0xFFFF). This equals the received checksum
updated for every changed word, once the sum of the payload that never
reaches the block has been recovered from the received checksum and removed,
so the lane needs only the new words.

Both beats of a frame share ack_data, and where the fixed fields of the two
beats carry the same value in a bit, the ACK partition ties that bit off.
These 33 bits of ack_data hold the same value in every beat:

======================= ===== ==============================================
Bits                    Value Fields (first beat, second beat)
======================= ===== ==============================================
113, 115                0     IPv4 header length 5, TCP data offset byte
                              0x50
117, 119                0     IPv4 version 4, TCP data offset 5
118                     1     IPv4 version 4, TCP data offset 5
160 to 165, 167 to 175  0     Flags and fragment offset 0x4000, urgent
                              pointer 0
176 to 181, 183         0     Time to live 64, byte 54 (0)
184, 187 to 191         0     Protocol 6, byte 55 (0)
======================= ===== ==============================================

Bank partition ports (frl_bank)
-------------------------------

Besides the clock, reset, ring and scan ports above:

=========== ===== ===== ====================================================
Port        Dir   Width Description
=========== ===== ===== ====================================================
req_valid   in    1     Request valid
req_ready   out   1     Request ready, from a flop
req_data    in    91    Request, see below
rsp_valid   out   1     Response valid, from a flop
rsp_data    out   85    Response, see below
=========== ===== ===== ====================================================

Every request gives exactly one response, 9 cycles after the request's
transfer edge (the response is valid in the cycle that follows edge n+9 for
a request transferred at edge n). Responses leave in request order and have
no ready. req_ready falls for single cycles only, when the lane is given to
an internal operation, and is low during reset and the initialisation
sweep.

========= ===== ==========================================
req_data  Width Field
========= ===== ==========================================
8:0       9     Bucket (flow index bits 10:2)
24:9      16    Packet length in bytes
56:25     32    TCP sequence number
88:57     32    TCP acknowledgment number
89        1     SYN
90        1     RST
========= ===== ==========================================

========= ===== ==============================================================
rsp_data  Width Field
========= ===== ==============================================================
1:0       2     Verdict
3:2       2     Reason, as in the verdict table. A tarpit with reason 0
                here means that a job is attached.
4         1     Job valid
36:5      32    Job acknowledgment number (the entry's expected sequence)
68:37     32    Job sequence number (the entry's own sequence)
84:69     16    Job window
========= ===== ==============================================================

ACK partition ports (frl_ack)
-----------------------------

=========== ===== ===== ====================================================
Port        Dir   Width Description
=========== ===== ===== ====================================================
job_valid   in    1     Job valid, no ready: the top holds header slot credits
job_data    in    144   Job, see below
free_valid  out   1     One header slot freed, from a flop
hdr_valid   in    1     Header beat valid
hdr_ready   out   1     Header beat ready
hdr_data    in    256   Header beat
hdr_last    in    1     Last beat of a header
ack_valid   out   1     ACK beat valid
ack_ready   in    1     ACK beat ready
ack_data    out   256   ACK beat
ack_last    out   1     Last beat of an ACK frame
=========== ===== ===== ====================================================

========== ===== ===============================================
job_data   Width Field
========== ===== ===============================================
31:0       32    Packet sequence number, to match the header
63:32      32    Packet acknowledgment number, to match the header
95:64      32    ACK's acknowledgment number
127:96     32    ACK's sequence number
143:128    16    ACK's window
========== ===== ===============================================

The top starts with 64 header slot credits after a core reset, spends one
for each job and gets one back for each cycle in which free_valid is 1.
A spend and a return in the same cycle leave the count unchanged. The top
never raises job_valid in the first 128 cycles after its core reset ends. A
slot is freed when its frame's last beat leaves the ACK partition, and
free_valid rises at the edge after that transfer, one freed slot a cycle.
The top's egress register holds one more frame, so with ack_ready low the
top can have 65 ACK requests whose frames have not left the block.

Ring
----

The ring is a byte stream on clk_ring. Every node delays it by one clk_ring
cycle. The path is ring_in, the top's node (hop 0), bank0 (hop 1), bank1
(2), bank2 (3), bank3 (4), the ACK partition (5), and back through one
register at the top to ring_out, so the ring's latency from ring_in to
ring_out is 7 cycles of clk_ring.

A frame is 8 bytes on consecutive cycles with valid 1. Frames may follow one
another with no gap. A byte with valid 0 ends any frame in progress. A
partial frame is passed on like any other, hop byte decremented and status
written by the node that takes it, but no access starts for it.

==== ==================================================================
Byte Content
==== ==================================================================
0    Hop count. A node takes a frame whose hop count is 0. Every node
     passes the byte on decremented by one, modulo 256.
1    Bits 1:0 command: 0 no operation, 1 write, 2 read, 3 result.
     Bits 3:2 are passed on unchanged. Bits 7:4 status, written by the node
     that takes the frame, see below. Other nodes pass the byte unchanged.
2, 3 Register address, byte 2 the high byte
4-7  Data, byte 4 the most significant. A write carries the data to write.
     A result frame returns the data of the last read when its status is
     done, and 0 otherwise (always 0 after a write).
==== ==================================================================

====== ========== ==================================================
Status Name       Meaning
====== ========== ==================================================
0      none       No node took the frame (as sent by the host)
1      accepted   A write or read was taken and will be carried out
2      busy       The node still holds an earlier access, or its core
                  side is in reset or starting up. Nothing was done.
3      done       Result: the last access finished; data is valid
4      failed     Result: the last access was cut short by a reset,
                  or no access has finished since the last reset
5      pending    Result: the last access has not finished yet
====== ========== ==================================================

A write or read is posted: the node that takes it answers accepted and
passes the frame on at once, and carries out the access in clk_core. The host
then sends a result frame to the same node to learn the outcome and, for a
read, the data. A no-operation frame taken by a node returns with status 1
and changes nothing.

Each node holds one access at a time. A write or read that reaches a node
whose access has not finished returns busy and is dropped. A result frame
never disturbs an access. Its status and its data both describe the access
as it stands in the clk_ring cycle in which byte 1 passes the node, so a
result frame whose byte 1 arrives in the first cycle after a read has
finished reports done with the read's data.

The crossing into clk_core is a four-phase request and acknowledge handshake
with held data. Both ends are cleared by either reset: each node synchronises
the core reset into clk_ring and the ring reset into clk_core. The crossing
stays closed while either side is in reset and until the core side has
finished its initialisation sweep. Writes and reads then get busy, a result
frame reports failed and a no-operation frame is accepted. A frame caught in
a node by a ring reset is lost, since the ring itself is cleared. An access
caught by a core reset reports failed. A write that a ring reset reports
failed may or may not have taken effect.

From the third clk_ring edge after rst_ring_n falls until two clk_ring
cycles after it rises, ring_out_valid is 0 and incoming bytes are dropped.
After its ring reset each node also drops bytes until it has seen
ring_in_valid at 0, so a frame that starts in the first cycles after the
reset ends is dropped whole rather than read from its middle. Nodes count
bytes from the first valid byte after a byte with valid 0, in frames of 8.

Registers
---------

Addresses are register numbers on the ring (byte 2 and 3 of a frame). Every
register is 32 bits. Unused bits read 0 and ignore writes. A read or write of
an address not listed returns done with data 0 and has no effect. Counters
count modulo 2^32, are read only, and are cleared by the core reset. A
counter shows an event from the second cycle after it. Every
register is in clk_core and cleared by the core reset, never by the ring
reset.

Top node (hop 0)
~~~~~~~~~~~~~~~~

======= ================= ==== ======= ===============================================
Address Name              Type Reset   Content
======= ================= ==== ======= ===============================================
0x0000  CONTROL           RW   0x1     Bit 0: send tarpit jobs to the ACK builder
0x0001  DESC_COUNT        RO   0       Descriptors taken
0x0002  VERDICT_COUNT     RO   0       Verdicts sent
0x0003  ACK_REQUEST_COUNT RO   0       Verdicts sent with ACK requested
0x0004  ACK_DENIED_COUNT  RO   0       Jobs not sent for lack of a header slot or
                                       because bit 0 of CONTROL is 0
0x0005  HEADER_CREDITS    RO   64      Header slot credits (bits 6:0)
======= ================= ==== ======= ===============================================

Bank nodes (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~

======= ================= ==== ======= =============================================
Address Name              Type Reset   Content
======= ================= ==== ======= =============================================
0x0000  TARPIT_WINDOW     RW   0x0400  Bits 15:0: window of a slot's first ACK
0x0001  RETRY_LIMIT       RW   3       Bits 7:0: retransmissions a slot allows
0x0002  AGE_TICK          RW   0       Bits 15:0: ageing tick in units of 1,024
                                       cycles; 0 turns ageing off
0x0003  AGE_LIMIT         RW   4       Bits 7:0: ticks without a packet that free
                                       a slot
0x0004  FREE_SLOTS        RO   256     Bits 8:0: free tarpit slots
0x0005  PASS_COUNT        RO   0       Pass verdicts
0x0006  DROP_COUNT        RO   0       Drop verdicts
0x0007  TARPIT_COUNT      RO   0       Tarpit verdicts
0x0008  SKIP_COUNT        RO   0       Tarpit verdicts with reason 1 or 2
0x0010  BUCKET_INDEX      RW   0       Bits 8:0: bucket for BUCKET_COMMAND
0x0011  BUCKET_LOW        RW   0       Entry bits 31:0
0x0012  BUCKET_HIGH       RW   0       Entry bits 63:32
0x0013  BUCKET_COMMAND    WO           Write 0: read the entry into BUCKET_LOW and
                                       BUCKET_HIGH. Write 1: write them to the
                                       entry, with the tarpit flag and slot as
                                       described below. The access finishes when
                                       the lane has done it.
0x0018  PROFILE_INDEX     RW   0       Bits 4:0: profile for PROFILE_COMMAND
0x0019  PROFILE_RATE      RW   0       Bits 15:0
0x001A  PROFILE_BURST     RW   0       Bits 23:0
0x001B  PROFILE_ACTION    RW   0       Bits 1:0
0x001C  PROFILE_COMMAND   WO           Write 0: read the profile into the three
                                       registers above. Write 1: write them to it.
======= ================= ==== ======= =============================================

A bucket command with any value other than 0 or 1, and a profile command
likewise, does nothing. A read of BUCKET_COMMAND or PROFILE_COMMAND returns
0.

A bucket write sets the tokens, the last update time and the profile from
BUCKET_LOW and BUCKET_HIGH. The tarpit flag and slot stay the lane's: a
write can clear the flag but never set it, and it never changes the slot
field, so bits 63:56 of BUCKET_HIGH are ignored and the new flag is bit 55
AND the flag that the lane holds for the bucket. A write that clears a set
flag ends the bucket's tarpit connection. The tarpit unit then invalidates
the slot's entry if the entry is still valid and still records that bucket,
and releases the slot as for RST, so FREE_SLOTS rises by one once the
release has passed the lane. A host that moves a tarpitted flow to another
profile therefore writes the flag as 0, and a host that writes back an old
copy of an entry can't give the bucket a slot that it no longer holds.

ACK node (hop 5)
~~~~~~~~~~~~~~~~

======= ================= ==== ======= =============================================
Address Name              Type Reset   Content
======= ================= ==== ======= =============================================
0x0000  LANES             RO           Bits 2:0: the number of ACK lanes
0x0001  JOB_TIMEOUT       RW   64      Bits 15:0: job timeout in units of 64 cycles
                                       (the Crockett-FRL plan, section Top, says
                                       what it must cover)
0x0002  ACK_COUNT         RO   0       ACK frames that have left the ACK
                                       partition. At the top this can be one
                                       frame more than have left the block.
0x0003  MISMATCH_COUNT    RO   0       Headers dropped because no job matched
0x0004  TIMEOUT_COUNT     RO   0       Jobs dropped by the timeout
0x0005  PASSED_COUNT      RO   0       Jobs dropped because a younger job matched
                                       a header
======= ================= ==== ======= =============================================

Memory entry formats
--------------------

================ ===== =====================================================
Bucket entry     Width Field
================ ===== =====================================================
23:0             24    Tokens, in units of 1/1024 byte
49:24            26    Last update time (cycles, modulo 2^26)
54:50            5     Profile
55               1     Tarpit flag
63:56            8     Tarpit slot
================ ===== =====================================================

================ ===== =====================================================
Profile entry    Width Field
================ ===== =====================================================
15:0             16    Rate, in units of 1/1024 byte a cycle
39:16            24    Burst, in units of 1/1024 byte
41:40            2     Action over the limit: 0 pass, 1 drop, 2 tarpit,
                       3 drop every packet
45:42            4     Zero
================ ===== =====================================================

================ ===== =====================================================
Tarpit entry     Width Field
================ ===== =====================================================
0                1     Valid
32:1             32    Expected sequence: the peer's next sequence number,
                       which never advances
64:33            32    Own sequence: our sequence number in every ACK
80:65            16    Window to advertise
88:81            8     Retry count
96:89            8     Age in ticks
105:97           9     Bucket that holds the slot
127:106          22    Zero
================ ===== =====================================================

Where requests meet
-------------------

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
Two operations on one bucket in consecutive  The younger sees the older's result: tokens,
cycles, or up to six cycles apart            last update, profile, flag and slot are
                                             forwarded. Operations act in lane order.
A packet, a sweep and a ring operation on    They take the lane in separate cycles, in the
one bucket                                   order of the arbitration below, and each sees
                                             the ones before it. A ring write sets the
                                             tokens, time and profile and does not refill;
                                             the next operation refills from the written
                                             time.
A ring write of a bucket's profile while     A packet issued after the ring write uses the
packets of that bucket are in flight         new profile for its refill and writes it back.
                                             Packets issued before it act with the old one.
A profile write and a lane read of the same  The read returns the old profile when both fall
profile in one cycle                         in one cycle, and the new one after.
Two tarpitted packets of one slot            The tarpit unit takes one update at a time, in
                                             lane order. A packet that finds it busy keeps
                                             its tarpit verdict (reason 1), changes nothing
                                             and gets no ACK.
Two new tarpit flows in one bank within      Only a flow whose first update the unit can take
three cycles                                 at once gets a slot; the other gets reason 1, no
                                             flag, and tries again with its next packet.
A slot's release and a packet of the old     The slot returns to the free map only after the
flow in flight                               lane has cleared the bucket's flag and every
                                             older packet has passed the tarpit unit. Older
                                             packets find the entry invalid and send no ACK.
A ring write that clears a bucket's flag,    The flag is clear for every operation after the
and packets, sweeps and releases of that     write. Packets ahead of it update the entry as
bucket around it                             usual. The unit ends the entry as soon as it
                                             is free, ahead of packets and the ageing walk,
                                             and only if the entry is still valid and
                                             records that bucket, so the slot is
                                             released exactly once whether RST, the retry
                                             limit, the ageing walk or the write ends it
                                             first, and a slot that another bucket has
                                             taken since is left alone.
A ring write that sets a flag, or names a    The flag stays clear and the slot field keeps
slot                                         the lane's value. Only the lane sets a flag,
                                             with a slot from the free map, so no two
                                             buckets ever hold one slot.
A ring write that clears a flag, and         Packets that need the unit while the end of the
tarpitted packets of the same bank           entry waits for it get reason 1, as with the
                                             unit busy. The end waits only for the unit to
                                             finish its update and for room in the release
                                             queue. A further ring bucket command of that
                                             bank waits until the end has taken the unit.
A header write and a lane read on one        The header write goes first; the lane reads in a
header macro in one cycle                    later cycle. A lane never reads a slot whose
                                             header is not complete.
A slot credit spent and one returned in the  The count is unchanged.
same cycle
A ring frame for a node that holds an        The frame returns busy and nothing is changed.
unfinished access
A ring bucket command while the bank is      The operation waits at most 64 cycles for a free
flooded with packets                         lane cycle, then takes one (req_ready falls for
                                             that cycle).
============================================ ===================================================
