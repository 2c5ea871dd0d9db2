diff --git a/doc/interface.rst b/doc/interface.rst
index 109a857..78a025b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -202,6 +202,11 @@ Bytes       Value
 54 to 63    0
 =========== ================================================================
 
+The window is TARPIT_WINDOW in a slot's first ACK and in the ACK to a SYN.
+Each retransmission that RETRY_LIMIT allows halves it, rounded down, and a
+segment with any other sequence number gets the window that the entry holds
+(the Crockett-FRL plan, section Tarpit window ECO).
+
 The IPv4 checksum is the header's checksum updated by RFC 1624 (equation 3)
 for the words that change: bytes 14 to 15, 16 to 17, 20 to 21 and 22 to 23.
 The TCP checksum covers the pseudo-header (source address, destination
diff --git a/doc/plan.rst b/doc/plan.rst
index f708296..5270ecf 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -238,7 +238,8 @@ tarpit state, gets no ACK and is counted (reason 1). An update:
   A packet with both RST and SYN acts as RST.
 - sequence = expected (a retransmission): retry + 1. If that passes
   RETRY_LIMIT, the entry is invalidated and the slot released, with no ACK.
-  Otherwise the window becomes 0 and an ACK is sent.
+  Otherwise the window is halved and an ACK is sent (see Tarpit window ECO
+  below).
 - any other sequence: an ACK with the current window.
 
 Every update clears the age. Tarpitted data is never accepted, so expected
@@ -272,6 +273,36 @@ update, in a cycle when no packet needs it; one that has waited 64 cycles
 takes the unit, and a packet arriving then is counted as busy. A tick during
 a walk starts one more walk after it.
 
+Tarpit window ECO
+~~~~~~~~~~~~~~~~~
+
+After the frozen design signed off, the tarpit rule changed: a retransmission
+from a tarpitted peer halves the advertised window instead of setting it to
+0. We make the change as an ECO of the frozen design, which is still rebuilt
+as it was.
+
+Only the retransmission update changes. When a packet's sequence equals the
+entry's expected sequence and its retry count stays within RETRY_LIMIT, the
+new window is the stored window shifted right by one bit, and the ACK
+carries it. A window of 1 becomes 0, and 0 stays 0. The frozen design wrote
+0 here. With the reset values (TARPIT_WINDOW 0x0400, RETRY_LIMIT 3), a peer
+that keeps resending its first segment gets ACKs with windows 0x0400,
+0x0200, 0x0100 and 0x0080, and its fourth resend ends the slot with no ACK.
+
+The tarpit unit computes the new window in its compute cycle (B9) from the
+memory's read data. The shift is only wiring, and the select of the window
+field takes the shifted read data where it had a constant, which adds no
+stage. Nothing else changes:
+
+- the first ACK of a slot and the ACK after a SYN carry TARPIT_WINDOW
+- a segment with any other sequence number gets the stored window
+- a slot still ends on the retry limit, on RST and on age-out
+- the ACK lane inserts the job's window and updates both checksums for it
+- ports, registers, the tarpit entry format and the response and job fields
+
+The change sits in the bank partition, so all four bank placements take it.
+The ACK partition and the top are unchanged.
+
 ACK partition
 -------------
 
