First pass to GDS
=================

Every level went once from synthesis through clock trees, global and
detailed route, fill and GDS, and then through a whole sign-off run in both
modes. The partitions' views for the top came from the partitions after
global route. This record gives what stopped or misled the flow on the way,
and what we changed.

Clock tree
----------

The tree builder stopped at once on the bank::

    [ERROR CTS-0118] No physical master cell found for dummy cell INVx4_ASAP7_75t_R.

We build the tree without dummy loads (``-dont_use_dummy_load``).

The memories' clock pins are held off the tree and put back afterwards. On
the nearest leaf by the macro's origin, the tarpit memory hung 84 um from its
buffer and was clocked at 377 ps against 124 ps for the earliest register,
and hold repair added 2,465 buffers to the bank. We now measure from the
pin, and put each pin on the tree net whose arrival best precedes the
registers that launch its inputs (10 ps earlier, at SS). A trial at 60 ps
earlier hung the memories on upper tree nets, whose wires to the memories
slowed half the tree by 80 ps. Hold misses in scan paths then reached 151 ps
before repair and 60 ps after, so we kept 10 ps. Freeing the kit's hold buffers (HB1xp67 to HB4xp67) cut the
bank's hold buffers to 573.

========================== =========== =========== ===========
Bank after the tree        First try   Pin, HB     Result used
========================== =========== =========== ===========
Hold buffers               2,465       568         573
Setup WNS (ps)             +4.5        +3.4        +0.9
Hold WNS (ps)              +9.3        +9.9        +10.0
========================== =========== =========== ===========

The ACK partition is another matter. The tree builder puts its 68 clock
gates on a tree of their own and balances it against the registers' tree
with delay buffers, coarsely: gated registers came 35 to 63 ps apart from
free ones at FF. About 7,700 register-to-register hold misses (scan paths
among them) and 500 at the memories followed, and hold repair stopped at its
buffer budget (RSZ-0060) with 11,400 buffers and -51 ps left. The clock
gates' enables miss setup by 55 ps for the same reason: a gate is clocked
150 ps before the registers that it feeds, whose enable logic starts at a
leaf.

Scan enable
-----------

Global route warned of a net of 11,932 terminals in the ACK partition::

    [WARNING GRT-0281] Net scan_en has a large fanout of 11932 terminals.

scan_en is a constant in both modes' constraints, and repair_design leaves
constant nets alone. Placement now repairs with the case analysis lifted,
which gives the enable a buffer tree. Its slew still ends 8 ps over the
limit at 30 scan flops of the bank (no slew margin).

Fill
----

The bank's first detailed route ended clean after 14 minutes, and then the
filler stopped the stage and lost it::

    [ERROR DPL-0050] No fillers found for SLVTN.

Each threshold flavour needs fill of its own. Fill now comes in the final
stage with every flavour's fill and decap cells, so that a fault there no
longer costs a route.

Top global route
----------------

Setup repair inside an incremental global route stopped the top::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (538, 305) usage=65535 limit=3300

The top now repairs on the global-route parasitics first and reroutes after
legalisation. The partitions keep their order.

ACK detailed route
------------------

The ACK partition did not converge in the router:

=================== ========== ==================
Pass                Violations Time (7 threads)
=================== ========== ==================
0                   23,714     28 min
1, halfway          18,554     27 min more
=================== ========== ==================

Its 11,400 hold buffers fill the channels that it had. For this pass the
route stops after the first pass (DROUTE_END_ITER=0) and keeps its
violations, which the sign-off run lists.

Not run or not settled here
---------------------------

- The GDS that flow/final.tcl streams from the routed DEF lacks 15,148 M2
  shapes of the bank's database (sign-off's gds/wires), and the deck then
  finds V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 markers. The cause is not
  traced yet: the supply vias were compared and are the same in both.
- The partitions' own IR drop is over their 0.5% at the memories.
- Partition views come from global route, not from the routed partition.
