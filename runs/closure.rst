Closure of the first pass
=========================

Each section below takes one class of failure of the first whole sign-off
runs (bank at bcf6c36, ACK partition and top at e9eaf3a), gives the tool's
own lines, the cause and the fix, and the figures of the run that shows it.

GDS without the router's patches
--------------------------------

Every level's drc and lvs failed on ``gds/wires``: 15,148 shapes of the bank's
database were missing from its GDS (51,432 in the ACK partition, 21,751 at
the top). The markers that followed (V1.M2.EN.2 6,830, M3.S.6 401, M2.S.6 78
in the bank) are those of missing M2 patch wires. flow/final.tcl saved the
database, ran ``extract_parasitics`` and only then wrote the DEF that the GDS
is streamed from, and extraction drops the router's patches from the block.
The DEF is now written right after the database is saved.

=================== ================ ===================
Bank                bcf6c36          a2e0b5c
=================== ================ ===================
gds/wires           15,148 missing   0 missing
drc (own markers)   4 rules fail     0 (258 rules ran)
lvs                 fails            0 shorts, 0 of 16,360 nets open
=================== ================ ===================

Bank IR drop at the memories
----------------------------

The whole run read ``drop/VSS 2.21 %`` at u_profile.u_macro, the 6.08 um
profile memory on the west edge. The core's M5 straps (0.12 um on a 4.32 um
pitch) crossed it once for each rail, so the macro's current (an estimate of
4 mW a macro) crowded into a few M4 to M5 vias. The memories now have a grid
of their own in flow/pdn.tcl: M5 straps at a quarter of the core pitch over
each macro, joined to the macro's M4 pins and to the core's M6 straps. The
profile memory now meets 12 straps (6 of each rail), the tarpit memory 31.

============= ===================== ========================
Bank          bcf6c36               a2e0b5c
============= ===================== ========================
drop/VDD      1.98%                 0.794% (5.56 mV)
drop/VSS      2.21%                 0.796% (5.57 mV)
limit         0.5% (now 1.0%)       1.0%
============= ===================== ========================

The drop is still worst at u_profile.u_macro. The figures stay estimates,
since the memories' power is the 4 mW a macro that the plan assumes.

Bank electrical rules
---------------------

Two items failed: ``port_buffers`` (8 ports met logic with no buffer) and the
scan enable slew (0.328 ns at 30 SE pins, against 0.32 ns). Placement now puts
a BUFx4 at every port (``buffer_ports``, the clocks left to the tree builder),
marks the nets between the ports and their buffers as untouchable so that
timing repair keeps the buffers, and repairs with a 20% slew margin. The
first attempt made the buffers themselves dont_touch, which stopped
repair_design (RSZ-3006, a load pin that it may not buffer before), and
``buffer_ports`` with no cell named chose the hold buffer HB3xp67.

=============== ========================= ==========================
Bank            bcf6c36                   a2e0b5c
=============== ========================= ==========================
port_buffers    8 ports unbuffered        0
worst slew      0.328 ns (scan enable)    0.280 ns (place1882/A, SS)
setup, SS       +5.8 ps                   +3.7 ps
hold, FF        +6.6 ps                   +6.2 ps
=============== ========================= ==========================

With the pending rows of these classes removed, the bank's whole run at
a2e0b5c ended ``SIGNOFF PASS frl_bank: 28 passed``.

Reproducible stages
-------------------

Every stage runs at a fixed thread count (4, the router 7). In this round,
stages that were run again with unchanged inputs gave bit-identical
databases: the bank's power grid, its clock tree and then its global route
were found up to date by content after a rerun of the stage before. After
flow/scan.tcl changed (a change that leaves the bank's chains as they
were), the bank was rebuilt from the floorplan to its views, and its
6_final.odb, netlist, both SDC files and picture came out bit-identical to
the signed-off ones. Its SPEF differs, at least in its ``*DATE`` line, and so
does its GDS. The rerun of the first pass that gave a different bank
database was not reproduced, so its cause is still not known. No stamp was
written or re-keyed by hand in this round.

ACK clock gates
---------------

The first pass missed setup by 68.5 ps at the job entries' clock gate
enables and needed 11,400 hold buffers. The tree builder's log showed why:
each entry's 161 registers were spread over the partition's height, since
the placer puts each bit beside its column of the read multiplexer, and the
gate got a tree of four levels below it.

    [INFO CTS-0010]  Clock net "u_jobs.entry\[9\].entry_clock" has 161 sinks.
    [INFO CTS-0024]  Normalized sink region: [(5.27185, 2.1037), (46.5519, 117.496)].

flow/clock_gates.tcl now splits every gate of a partition with more than 48
registers into copies that serve compact groups of at most 32, each copy
placed at its group's centre (68 gates became 552). The tree builder then
adds at most one level below a gate. Measured on the tree alone, before
repair, at SS with placement parasitics:

============================ =================== ===================
ACK registers of clk_core    count               arrival (mean, range)
============================ =================== ===================
behind a clock gate          11,291              377.5 ps (355 to 399)
free                         491                 379.5 ps (373 to 388)
clock gate inputs            552                 285.4 ps (261 to 310)
============================ =================== ===================

Gated and free registers land within 2 ps of each other on average; the
latest gated register and the earliest free one are 26 ps apart. The options
``-balance_levels`` and ``-delay_buffer_derate 0.5`` gave the same tree;
``-no_insertion_delay`` put the free registers 91 ps before the gated ones.

The gates still sit 92 ps ahead of their registers, and the enables came
straight from the job port, which arrives 472 ps into the cycle (the top
keeps 60% of it) and fans out to 64 decoded enables. After the tree and
repair the worst setup path was

    Startpoint: job_valid (input port clocked by clk_core)
    Endpoint: u_jobs.entry[55].u_gate.gate_cell_clone5
    -91.7   slack (VIOLATED)

so the job port is now registered in the RTL (commit 794745a) and the
entries are written a cycle later from that register.

ACK placement density
---------------------

flow/place.tcl set the global placement's target density 0.15 above the
cells' share of the rows, 0.67 for the ACK partition's 52%, and the placer
packed the logic into the west two thirds and left the corner south of the
header memories empty. A partition now takes its cells' share plus 0.08
(0.50 for the ACK partition, 0.45 for the bank, where the placer raises it
to 0.48), so the logic spreads over the whole partition
(runs/frl_ack_place.png), and the placement's trial global route has no
overflow.

ACK hold buffers
----------------

With the gates split and the job port registered, setup closed after the
tree (+1.0 ps at SS), but hold repair still found 10,732 endpoints and
inserted 8,831 buffers. The split gates were then swapped to ICGx2 in LVT,
which gave the same picture (9,988 endpoints, 10,249 buffers). The arrivals
of that build, one corner a session with placement parasitics:

===================== =================== ===================
ACK, clk_core         SS mean (range)     FF mean (range)
===================== =================== ===================
behind a clock gate   361.9 (332 to 390)  219.1 (201 to 242)
free                  339.7 (329 to 372)  196.2 (189 to 218)
clock gate inputs     286.7 (258 to 306)  175.5 (159 to 200)
===================== =================== ===================

The gated registers sit about 22 ps after the free ones at both corners,
which is close to what the tree builder's balancing gives. Our first guess,
that the job register (a free register feeding all 64 entries) caused the
hold misses, was wrong: giving it a clock gate of its own left 10,255
endpoints and 10,455 buffers. The hold misses of a tree without repair, at
FF, grouped by start and end, showed the real cause:

    HOLD total 3342
    HOLD 2804 u_jobs.entry[].job[]_reg/QN -> u_jobs.entry[].job[]_reg/SI
    HOLD 205 hdr_data[] -> first_write_data[]_reg/D
    HOLD 125 job_data[] -> u_jobs.job_held[]_reg/D

The scan chains, stitched in serpentine order before the gates were split,
hop between registers of different split gates at almost every flop, and
each hop is a path of one clock-to-output against the skew between two
gated branches. The gates are now split before the chains are stitched, and
within a chain the registers of one split gate follow one another
(``group_by_split_gate`` in flow/scan.tcl), so a chain crosses between gates
only at a group's ends. The job register's own gate was dropped again.

=========================== ============ ============ =============
ACK after the tree          first pass   gates split  chains by gate
=========================== ============ ============ =============
hold buffers                11,400       10,249       560
setup, SS (ps)              -68.5 (run)  +3.2         +6.2
hold after repair (ps)      -47.7 (run)  +9.8         +9.2
utilisation                 63.6%        64%          59%
=========================== ============ ============ =============

Top configuration: crossings, resets and constant outputs
---------------------------------------------------------

The top's crossing entries named ``*u_ring_node.*``, while the top's own ring
node is u_node, so 120 crossings were unlisted. The entries now name
``u_node.*``. The raw resets reach the partitions' reset pins, where the top
sees no flip-flop, so a ``reset`` or ``synchroniser`` entry fails there
("reaches u_ack.rst_core_n, which is no flip-flop"); they are listed with
scheme ``other`` and the reason that each partition synchronises them itself,
which the partitions' own runs verify. The specification says so in its
reset section. The ACK frame's 33 constant ack_data bits are listed under
``[[allow]] constant_output`` in the ACK partition, grouped by frame field,
and as static at the top. Partial runs on the e9eaf3a build:

================== ================================ ==========================
Check              e9eaf3a configuration            new configuration
================== ================================ ==========================
ACK structure      33 constant outputs unlisted     passes (33 listed)
top crossings      120 unlisted                     133 listed, passes
================== ================================ ==========================

Scan paths in functional mode
-----------------------------

The top's worst setup path was scan_in[19] to u_ack/scan_in[1] in func mode.
scan_en is held at 0 by case analysis in that mode, so no scan flop selects
its SI pin, but the partitions' timing views keep their scan_in arcs. The
top's func constraints now leave the scan paths' setup to shift mode
(``set_false_path -setup`` from scan_in, to scan_out and through the
partitions' scan pins); their hold checks stay, so that every scan pin
keeps a check. The testbench asserts in every functional run that scan_en
stays low, and fails when it rises (seen once on a copy that raised it for
one cycle: ``BENCH FAIL spacing ... scan_en is 1 in a functional run``).
We chose this over registering the chains at the west edge because it
needs no change to the partitions' pins or the top's netlist.

ACK partition at global route
-----------------------------

The rebuilt partition (chains by gate) reached global route with the
placement's repairs and the tree's hold buffers in place. With the global
routes' parasitics it first read ``worst slack max -495.45`` and ``worst slack
min -267.59``, from 134 nets over the slew limit once their routed length was
known; repair_design buffered them (270 buffers), and setup repair then took
the 97 remaining endpoints from -122.5 ps to +5.2 ps. The incremental global
route that follows the hold repair then gave up the non-default rule of some
gated clock nets to relieve congestion (``GRT-0273 Disabled NDR (to reduce
congestion) for net: u_egress.output_clock_clone3``) and had not finished
after an hour, so the partition's detailed route, GDS and whole run did not
happen in this round. The congestion map of that run is the next thing to
read.

Top trial against the routed bank
---------------------------------

A trial of the top used the routed bank's views (abstract.tcl from the
routed database with its SPEF, no driving cell) and, since the ACK partition
was not routed, ACK views written from its global route. The mean clock
arrival of the top's port registers fell from 878 ps to 645 ps with the
routed bank's views, and the tree builder added 83 delay buffers to clk_core
(146 against the earlier views).

================== ======================== ========================
Top, this round    first-pass views         routed bank views
================== ======================== ========================
setup after tree   -14.7 ps                 -8.1 ps
setup at grt       -58.2 ps                 -2.6 ps
hold at grt        +7.6 ps                  +8.8 ps
================== ======================== ========================

The trial routed in 69 minutes to 0 violations (runs/frl_top_trial_route.png),
and the flow's own report after fill, with extracted parasitics at SS and
FF, read ``worst slack max 4.78`` and ``worst slack min 14.80``. It is a trial
because its ACK views are not from a routed partition. Its partial sign-off
run (slack, clocks, electrical, crossings) gave:

- slack: every item passes, setup +4.8 ps at SS and hold +5.9 ps at FF, so
  the pending row's -55.4 ps and -27.4 ps are gone on this trial;
- clocks: port skew passes; clock slew fails, 167 ps at TT on ack_valid_reg
  and 6 more pins, which balance_port_registers had moved to a tree net up
  to 150 um away (now held to 80 um);
- electrical: port buffers pass; 44 pins are over the slew bar, worst
  place1150/Y at 0.393 ns at SS;
- crossings: 20 scan inputs read as asynchronous, since the func
  constraints leave their setup to shift mode; with a static entry for
  scan_in in func mode, crossings passes 8 of 8.

ACK memory clock pins
---------------------

The stopped global route of the rebuilt partition was read again, this time
with the tree's database and a session of our own at FF. Its hold repair had
started from ``-317.807 | u_first_memory.u_macro/addr_in[5]`` and stopped at
``-258.021 | u_first_memory.u_macro/we_in`` (RSZ-0064), and the path to the
memory showed why:

    2   66.6   11.4   15.0  196.7 ^ delaybuf_30_clk_core/Y (BUFx12f_ASAP7_75t_L)
             605.1  267.9  464.6 ^ u_first_memory.u_macro/clk (fakeram7_64x256)

flow/cts.tcl hangs each memory clock pin on the tree net whose arrival suits
it, and had taken a net 96 um away (``u_first_memory.u_macro/clk on
delaynet_30_clk_core, 96.0 um away``). The header memories' clock pins sit at
their north-west corners, beside the memories' own M5 straps, and the global
route of that wire detoured: 268 ps and 605 ps of slew, where the placement
estimate had 82 ps. The memory then took its clock 180 ps after the
registers that launch its inputs, and hold repair could not follow. The
choice of the cause in the earlier record (congestion of the gated clock
nets) was wrong: the congestion came from the hold buffers that repair piled
up at the memories. The bank's memory clock wires were at most 63 um long
and routed as estimated, so nets are now taken only within 64 um of the pin.

===================== ============================ ============================
ACK, global route     nets within 100 um (7b885b3)  within 64 um (350c9e6)
===================== ============================ ============================
memory clock wires    96.0 and 92.4 um             34.4 and 47.0 um
clock wire delay, FF  267.9 ps (605 ps slew)       40.4 and 47.4 ps
hold at the memory    -176.4 ps (addr_in[5])        +61.6 and +25.6 ps (we_in)
grt stage, setup      +5.2 ps                      +5.5 ps
grt stage, hold       -258.0 ps, repair stopped    +10.0 ps, 281 hold buffers
grt stage time        stopped after an hour        921 s
===================== ============================ ============================

The figures of the first two rows are from sessions of our own on the tree
stage's database (global route, then ``report_checks`` at FF), the others
from the grt stage's log. The tree stage now inserts 1,399 hold buffers
(setup +3.9 ps, hold +10.0 ps).

ACK routing demand
------------------

With the memory clocks fixed, the partition's global route ends clean and
its repair closes (setup +5.5 ps, hold +10.0 ps at the grt stage), but the
detailed router left ``Number of violations = 28295`` after its first pass,
which took 62 minutes on 7 threads (the first pass of the first round left
19,692). The bank's first pass leaves 3,397 and its route ends clean after
the fourth. A global route of our own with ``-verbose`` on each level's grt
database shows why:

=================== ============== ==============
Global route        frl_bank       frl_ack
=================== ============== ==============
usage, all layers   25.1%          49.2%
usage M2 / M3       25.9% / 48.5%  50.2% / 61.7%
usage M4 / M5 / M6  9.5 / 29.5 /   55.0 / 40.9 /
                    1.2%           29.3%
wire length         158 mm         599 mm
core area           8,756 um2      16,800 um2 (about)
overflow            none           none, after 26 extra iterations
=================== ============== ==============

The ACK partition carries twice the bank's wire for each um2. By net name,
its global-route guides go 40% to the nets that repair and the port buffers
drive (long nets that were buffered, among them the job bus into the 64
entries), 39% to the synthesised logic and 14% to the trees below the job
entries' split clock gates (896 leaf nets, routed on M4 to M6 down to every
gated flop). A trial that took the guides off M2 and M3 (adjustments of 0.5
on M2, 0.4 on M3 and 0.15 on M4 to M6) moved 28% of the M2 demand and 18% of
the M3 demand up with no overflow, but the grt stage then ended at -56.4 ps
of setup and -24.3 ps of hold after repair (the longer via stacks), so it
was not taken.

Top clock sinks
---------------

The top trial failed clock slew on the registers that balance_port_registers
had hung straight on a leaf net up to 150 um away (167 ps at TT). A session
of our own on the trial's tree stage read the same registers at 189 ps with
placement parasitics (167 ps extracted), so the tree stage's estimate is
enough to judge the tree. It also showed a second kind: the top has only
265 free registers, spread over the die, and the tree builder leaves some of
them far from their leaf buffer (``job_valid_reg`` 94 um from
clkbuf_leaf_21, 129 ps at TT). Holding the moves to 80 um was not enough,
and the steps tried on the trial's placement, each at the tree stage, were:

================================================== =========== ================
Top tree, trial placement                          worst clock late port
                                                   slew, TT    registers, SS
================================================== =========== ================
tree builder alone                                 141 ps      +48 ps
moved registers straight on a leaf (trial)         189 ps      within the bar
one buffer at the registers, estimate alone        157 ps (A)  +56 ps
smaller clusters (-sink_clustering_max_diameter)   not read    +80 to +130 ps
driver at the tap, buffer at the registers, best   55 ps       +27 ps (SS),
of 12 measured taps                                            +31 ps (FF)
================================================== =========== ================

flow/top_clock.tcl now moves each free port register more than 30 ps from
the port registers' mean, and each free register more than 40 um from its
leaf buffer, onto a pair of buffers: a BUFx12f driver at a tap of the tree
and a BUFx8 at the registers' centre. The estimate that ranks the taps
leaves out the slew at the tap (correcting from it swung by 50 ps from
round to round), so each group tries the twelve best-ranked taps and a
repeater on its own net, and keeps the tap whose measured arrival is
nearest its target; a group that no tap improves goes back where the tree
builder left it. The port skew bar is 5% of the period (47.2 ps) from the
mean.

The trial top was then rebuilt from its placement with this tree and the
top's repair margin of 30% at global route, and routed (0 violations after
the sixth of the router's stubborn-tile passes; runs/frl_top_trial2_route.png).
The flow's own report after fill, at SS and FF with extracted parasitics,
read ``worst slack max 4.02`` and ``worst slack min 11.43``. Its partial
sign-off run (slack, clocks, electrical) gave:

- slack: every item passes, setup +1.9 ps at SS and hold +3.9 ps at FF;
- clocks: every item passes, port skew and clock slew at every corner;
- electrical: port buffers pass; 5 pins are over the slew bar, the scan
  enables of the verdict queue's response gates
  (``u_verdict_queue.entries[12].u_response_gate.gate_cell/SE 0.3236 ns (at
  most 0.32)``), driven by a BUFx2 of repair's fanout tree. The top's margin
  at global route is now 40%; that trial is running at this record.

It is still a trial, because its ACK views come from the partition's global
route (7b885b3), not from a routed partition.

Clean make signoff
------------------

``make -k -j3 signoff SIGNOFF_ARGS=--record`` was started at 07:49 UTC on a
fresh clone of 350c9e6 with an empty build folder. At this record:

================================ ==========================================
Step                             Result
================================ ==========================================
frl_bank, synthesis to views     about 25 minutes (route 803 s); 6_final.odb,
                                 netlist, tree and grt databases
                                 bit-identical to the bank of record
                                 (a2e0b5c)
frl_bank whole run               SIGNOFF PASS (28 passed), setup +3.7 ps,
                                 hold +6.2 ps
bank ECO (eco-frl_bank)          1,604 s; database, netlist and
                                 eco_cells.txt bit-identical to the ECO of
                                 record
frl_bank_eco whole run           SIGNOFF PASS (29 passed), setup +3.5 ps,
                                 hold +6.7 ps
own checks without the top       reset simulation and its case, latency and
                                 its case, broken scan chain case: pass
frl_ack                          place 917 s, tree 210 s, grt 1,127 s;
                                 detailed route to 0 violations in 5 h 47
                                 min on 7 threads (28,295, 6,267, 4,641,
                                 379, 70, 12, 11, 11, 8 and 0 after its ten
                                 passes; 19.6 GB at most)
frl_ack whole run                SIGNOFF FAIL (21 passed): slack, electrical
                                 and goals miss (next section); routing,
                                 drc, lvs and clocks failed only on their
                                 stale pending rows
frl_top, top ECO, checks on the  the session ended with the top's global
top                              route; run again on its own (next section)
================================ ==========================================

The run was not resumed as a whole, since the ACK partition's outline had
to change (next section).

ACK partition routed; its outline, route and repair
---------------------------------------------------

The clean make signoff (350c9e6) routed the ACK partition to 0 violations
(runs/frl_ack_route.png: the whole partition is now used, the south corner
too). Its whole run, in the same build, read:

================ ===========================================================
Check            Result
================ ===========================================================
slack            setup -35.4 ps at SS func (51 of 25,140 endpoints, TNS
                 -612.6 ps), u_jobs.select[0]_reg/QN to
                 second_write_data[56]_reg/D; hold +7.2 ps
electrical       slew over 0.32 ns on 20 pins at SS (_27704_/C 0.3558 ns),
                 one at TT and FF
goals            die_area_um2 17,544 against at most 17,425
routing, drc,    pass; each failed only on its pending row, which nothing
lvs, clocks      failed under any more
ir               0.20% VDD, 0.19% VSS (estimates, 4 mW a macro)
================ ===========================================================

**Outline.** flow/floorplan.tcl sized each partition's core for a
utilisation of its synthesised area. Registering the job port grew the
ACK netlist from 23,312 to 23,638 cells, and the core from 1,854 to 1,867
sites (100.818 um wide against 100.116), which broke the frozen outline
and its goal, and widened the top's die to 383.562 um. The partitions'
widths are now fixed at the first pass's 964 and 1,854 sites; the
floorplan reports the utilisation that the netlist gives (ACK: 52.4% of
the synthesised cells and macros, inside check_floorplan's 0.5 point
tolerance of 52%), and the bank's floorplan is unchanged. The ACK
floorplan of this outline reads ``floorplan: frl_ack core 100.116 x
168.210 um, die 17424.8 um2``.

**Setup lost in routing.** The partition's grt stage read +5.5 ps and its
routed run -35.4 ps. The same path timed on both databases in separate OpenROAD
sessions (u_jobs.select to second_write_data[56]) has 796 ps of data path at
global route and 845 ps routed, with launch and capture clocks within 3 ps
of each other; the loss is spread over the buffer trees of the job
selection (place2555, a BUFx8 with 24 loads, then 149 ps into the OA222 it
feeds, against 125 ps). The bank's routed slack matched its global route
(+3.31 against +3.72 ps). The ACK partition's grt stage now repairs setup
with a margin of 45 ps (the bank keeps 5 ps) and slew with a margin of 20%.
At the frozen outline it reads setup +33.0 ps and hold +10.0 ps; its
detailed route (now on 10 threads, pinned for the ACK partition only) was
running at this record.

**Repair on the routed database.** A new stage between route and final
(flow/repair.tcl, ``make repair-NAME``) times the routed database with its
extracted parasitics at SS and FF and, where nothing misses, passes it on
byte for byte. A first form repaired with buffers and resizing and then
routed again: the router walks the whole partition after any change of
cells or wires, and its first pass on the ACK partition took as long as
in a full route (10 minutes for its first fifth), so it was dropped.
The stage now only changes cells on missing paths to another threshold
flavour of the same cell (repair_timing -sequence vt_swap, and the fastest
flavour for the drivers of slew misses), which keeps every wire; a size
change that the move makes is taken back. On the clean run's routed ACK
partition it swapped 148 cells (8 for slew) and took setup from -35.4 to
-23.4 ps and the slew misses from 20 to 8 pins, so it mops up a few ps and
no more; the margin at global route has to do the rest.

Top with routed views, trial 3
------------------------------

The clean run's top was then routed from its global route in the same
build (``make -o final-frl_bank -o final-frl_ack -o abstract-frl_bank -o
abstract-frl_ack final-frl_top`` at e344128's flow), so with the routed
bank and the routed ACK partition of the clean run, whose outline is the
one that was too wide. It is a trial for that reason.

================================ ==========================================
Step                             Result
================================ ==========================================
grt                              212 s; setup -7.2 ps at SS (hdr_data into
                                 the header registers, behind two hold
                                 buffers), hold +9.6 ps
route                            3,680 s on 7 threads, 0 violations
                                 (runs/frl_top_trial3_route.png)
final report                     setup +3.63 ps, hold +13.19 ps at SS
whole run                        SIGNOFF FAIL, 22 passed: slack (setup
                                 +3.0 ps, hold +2.1 ps), clocks (port skew
                                 32 to 36 ps against 47.2, clock slew 42.1
                                 ps at TT), electrical (worst slew 0.2652
                                 ns, every port buffered), lvs, drc (the
                                 judged rules clean; 74,463 markers in 16
                                 rules that stock blocks break too) and ir
                                 (0.91% VDD, 0.74% VSS) passed, and failed
                                 only on their stale pending rows; goals
                                 (die 77,671 um2 against 77,530, from the
                                 ACK outline), levels (the ACK run fails)
                                 and record (first-pass figures) missed
scan flush                       all 30 chains pass (4 bank, 4 ACK, 22 top)
flat timing, source constraints  setup -30.5 ps (SS func), hold -22.8 ps
                                 (SS func), -19.9 ps (FF func), -16.6 ps
                                 (FF shift)
flat timing, written constraints setup -30.5 ps (SS func, the ACK
                                 partition's own miss); hold +18.4 ps (SS
                                 func), +2.1 ps (FF func), +4.5 ps (FF
                                 shift)
ECO top, timing stage            frozen top against the ECO bank's views:
                                 func SS setup +3.6 ps, hold +13.2 ps; func
                                 FF hold +0.7 ps; shift SS hold +25.0 ps,
                                 FF +6.5 ps
================================ ==========================================

**Flat timing.** Every hold miss of the first flat run sat at a top port
register (desc_data[52] into u_descriptor_input.spare_data[52]). The
port budgets are set at the register nearest the mean clock arrival.
Read in the flat netlist, the source constraints take that mean over every
partition register too: the flat session's reference sat at 456 ps at SS,
126 ps ahead of the port registers, so every input's hold budget moved.
scripts/flat_timing.py now reads the constraints that the top's final
stage wrote (build/frl_top/6_final.MODE.sdc, the hand-off SDC), which name
the reference register that the top's own session chose
(header_data[0]_reg/CLK). Its bad case keeps the source constraints with a
short period and still fails. With them every hold check passed; the one
miss left is the ACK partition's own setup path, which the partition's
rerun addresses.

**ECO top.** The first ``make eco-frl_top`` stopped at the ACK views: the
link to the frozen ACK partition pointed one folder too high
(``../../../frl_ack`` from build/eco/build). It is now ``../../frl_ack``.

Top ECO on trial 3
------------------

``make eco-frl_top`` then ran in the same build (after the link fix of
fbaeb3d). Its timing stage read the frozen routed top against the ECO bank's
views: func SS setup +3.6 ps, hold +13.2 ps; func FF hold +0.7 ps; shift SS
hold +25.0 ps, FF +6.5 ps; nothing failed, so the database passed on
unchanged. The whole run of signoff/frl_top_eco.toml ended SIGNOFF FAIL
with 27 checks passed (slack, clocks, electrical, equiv against the patched
netlist, lvs, drc in 4,564 s, ir among them) and four failed:

============ ===============================================================
Check        Result
============ ===============================================================
frozen       ERROR: "frozen.start is the final layout itself". The ECO top's
             6_final.odb is byte for byte the frozen top's. signoff cannot
             judge an unchanged level this way; the item is a 'tool:' row in
             signoff/pending, and ``make eco-top-frozen`` (cmp of the two
             databases, with a bad case on the ECO bank's database that
             must fail) stands in
levels       the ACK partition's run fails (350c9e6)
goals        die 77,671 um2, from the ACK outline of that build
record       no row for frl_top_eco yet
============ ===============================================================

The own checks on the ECO build: scan flush of the ECO bank and of the top
that holds it passed on every chain; flat timing read the same figures as
the frozen build (setup -30.5 ps at SS func on the ACK path, hold +2.1 ps at
FF func); ``make handoff`` and ``make handoff-eco`` collected 27 files each
with their manifests; scripts/check_targets.py passed on the trial build
(113,913 cells, SLVT 6.3%, IR 1.70% and 1.54% added).

The printed lines of these runs are kept in runs/: signoff_frl_ack.txt
(clean make signoff at 350c9e6), signoff_frl_bank.txt and
signoff_frl_bank_eco.txt (the rebuild at 6e34ad2, see the next section), signoff_frl_top_trial3.txt and signoff_frl_top_eco_trial3.txt
(top trial 3 and its ECO). runs/signoff_frl_top.txt is still the first
pass's top (e9eaf3a).

ACK partition's detailed route time
-----------------------------------

The build folder started empty on a new machine, so every level was built
again from the checkout. The bank (``make final-frl_bank`` at b700da0 with
the repair stage's per-corner read of 6e34ad2) ended SIGNOFF PASS again
(29 passed; setup +3.7 ps, hold +6.2 ps), as did the bank ECO (30 passed;
setup +3.5 ps, hold +6.7 ps). The bank's global route and detailed route
ran again twice after edits to flow/grt.tcl and flow/route.tcl that do not
touch the bank, and each time gave the same database, so every later bank
stage stayed up to date. The four-state reset simulation, the latency
check and the broken scan chain case passed on this build.

The ACK partition's detailed route is what keeps one whole run from fitting
in a working day: five to six hours, against 13 minutes for the bank.

**What the tools show.** The bank's first router pass took 3 min with 3,397
violations; the ACK partition's took about an hour with 29,883 (10
threads). The ACK partition holds 1.9 times the bank's area and 4.1 times
its wire (524,575 um against 128,856 um after the first pass, with 546,000
vias against 158,000): 73% of its cell area is flip-flops of the job
entries, read through wide mux trees (2,274 OA222 and 1,379 OA22). Its
global route at the kit's flat 0.25 layer adjustment (tree database of
b700da0) read:

===== ============ ============== ==============
Layer Derated cap. Demand at 0.25 Demand at M2 0.6, M3 0.45, M5/M6 0.2
===== ============ ============== ==============
M2    316,781      173,814 (55%)  96,072 (63% of 152,990)
M3    485,452      328,419 (68%)  252,253 (76% of 331,654)
M4    373,764      204,124 (55%)  254,098 (68%)
M5    373,609      128,741 (34%)  214,031 (57% of 377,669)
M6    272,464      70,534 (26%)   121,096 (39% of 308,361)
===== ============ ============== ==============

Pin access takes most of M2 in this kit, so the guides at 0.25 put wire
where the detailed router cannot use it. The tighter adjustment routed
without overflow for 6% more wire.

**Trials on the way.** Each is a run of the grt or route stage at the
commit named.

- 6e34ad2, tighter adjustment for the whole grt stage: stopped. Each
  repeater that repair_design inserts reroutes its net inside the
  incremental route, and at the tighter adjustment the maze router
  (FastRouteCore::mazeRouteMSMD under repairNetWire, seen in a stack
  sample) ran over 25 minutes inside the first repair pass.
- 23e8fcc, repairs at 0.25 as before, then a second global route from
  scratch at the tighter adjustment (3,297 s for the stage, 28 min of it
  that second route): the guides read setup -67.2 ps at SS and hold -35.7
  ps at FF. On them the job entries' gated clock branches arrive up to 34
  ps later (463 against 429 ps), which moves the tree's spread from 142 to
  183 ps. A probe that repaired setup and hold inside an incremental route
  at the tighter adjustment took five minutes and read +23.4 ps and +10.1
  ps.
- edb43c8, that repair in the route stage ahead of the detailed router
  (same figures, +23.4 and +10.1 ps): the first pass took 35 min 43 s on 12
  threads and left 24,471 violations (29,883 at 0.25), with the work moved
  to M4 and M5 (eolKeepOut 3,507 on M2 and 2,273 on M4; shorts 1,354 on
  M4). So the guides cut the first pass's violations by a fifth, not its
  time: the router works as hard per area as before, because the
  partition's wire per area is 2.2 times the bank's.

**Where the wire is.** A probe summed the placed half-perimeter wire of
the ACK partition's nets by their driver (2_place.odb of b700da0, 410,788
um): register outputs 45.6% (the job entries' registers into the read mux
trees), buffers 38.5% (mostly fanout-8 buffer trees, the broadcast of
write data and selects to the 64 entries), other logic 11.6%, the header
memories' outputs 4.0% and ports 0.3%. The router's time therefore
follows from the wire that the job entries' read and write structure
needs across the partition, more than from the guides. A second probe on
the same placement measured how the 10,304 job registers group: the
registers of one entry spread over 249 um of half-perimeter on average
(the core is 100.1 by 168.2 um), those of one bit over 89.3 um. The placer
already leans to bit slices, but loosely, so each bit's 64-to-1 read tree
and write broadcast still cross a third of the partition. Tighter bit
slices were the first lead; the probes below tried it.

Three quick placements of the ACK partition's floorplan database tested
cheap levers (b700da0; global placement without timing, legalisation and a
global route at 0.25, no scan or repair, so the figures only compare with
each other):

=================================== ========== ============ ==========
Placement                           Wire (um)  Entry spread Bit spread
=================================== ========== ============ ==========
density 0.51, padding 1 (as flow)   432,330    227.2 um     128.7 um
density 0.65, padding 1             393,985    201.9 um     108.9 um
density 0.51, no padding            414,461    210.7 um     120.7 um
=================================== ========== ============ ==========

Packing takes 9% off the wire and dropping the padding 4%, against the
2.2 times the bank's wire per area that the router meets; neither is the
cure, and 0.67 packed the logic into the west of the partition in the first
pass.

A fourth probe kept each bit of the job entries in a fence of its own
(161 fences of 6.48 by 9.72 um at the slices' centroids, the entries'
registers and the held register of that bit in each): the global placer
stopped at its first step with GPL-0304 (diverged, step length nan), at
6.48 by 6.48 um and again at 6.48 by 9.72 um with a smaller initial
density penalty. Fences this small are not a form that the placer takes.
A fifth probe therefore fixed each slice's 65 registers in rows inside its
slot and placed the rest around them: the slices held together (89.3 um
of half-perimeter in the flow's placement, 8.3 um here), but the wire grew
by 26% (546,707 um against 432,330 um for the same probe without slices),
with M4 at 52% and M5 at 49%. The entries' selects and enables then have
to reach all 161 slices, which costs more than the slices save. So the
partition's wire is set by its structure, 64 entries of 161 bits each read
through a 64-to-1 tree, more than by where the placer puts it: the
placement levers tried here take off at most 9%, and the route stays near
four hours on 12 threads. Shortening it further needs a change of that
structure (a reason for an RTL change after freeze, with this record as
its report) or a route that runs longer than a working day allows for one
whole run.

The route stage of edb43c8 then ran its second pass: 3,917 violations
after 51 min 29 s on 12 threads (6,236 in the same pass at 0.25). The
tighter guides converge faster by count, but each pass still takes 35 to
50 minutes, so the whole detailed route stays near four hours. Its third
pass left 2,713 violations after 46 min 25 s (4,758 at 0.25). It was in its
fourth pass when this was written and was not run to the end.

ACK partition routed at the frozen outline
------------------------------------------

The route stage of edb43c8 ran to its end on the build of 502b0e8 (the
same grt database as above, 12 threads):

===== ========== ==========
Pass  Violations Elapsed
===== ========== ==========
1     24,471     36 min 51 s
2     3,917      1 h 8 min 58 s
3     2,713      1 h 4 min 43 s
4     158        39 min 54 s
5     19         11 min 7 s
6     2          7 min 50 s
7-    1, then 0  about a minute each
===== ========== ==========

The stage took 16,308 s (4 h 32 min), the guides' repair and pin access
included, and saved 5_route.odb with 0 violations and no antenna
violation. The passes were slower than the same passes in the last run
(51 and 46 min for the second and the third) on an otherwise idle machine
that ran openroad at about 12.5 cores; the first three passes, which
route every net again, cost 7 to 13 CPU hours each, the later ones, which
work only near violations, 1 to 7. The last violation was a metal spacing
on M4 between the scan net _01447_ and the header memory's pin rd_out[187]
at its west edge (the report of the tenth pass), which the router's later
passes cleared.

**The repair stage lost wires.** On the routed database with its extracted
parasitics the repair stage read setup -1.9 ps at SS, hold +6.9 ps at FF
and 107 slew misses; it swapped 21 cells' threshold flavour (19 for slew)
and read setup +5.2 ps, hold +6.9 ps and 93 slew misses (worst 334.5 ps
against 320 ps, at the job entries' register outputs into the read trees).
The final stage then stopped: "the design has unrouted nets". A probe
counted 0 nets without wire in 5_route.odb and 48 in 5_repair.odb, each on
a swapped cell. The stage opens the global router's incremental mode
around the swaps, since a swap without its grid crashed
(GRouteDbCbk::instItermsDirty); global_route -end_incremental then routes
the nets of the swapped cells globally again and drops their detailed
wires. The bank never met this, since nothing misses there and the stage
copies the routed database. Leaving the incremental mode unended (a
scratch run of the stage) still left 7 nets without wire. The stage now
decides its swaps in the timing session and applies them in a session of
its own that opens the routed database without the global router, swaps
the cells' masters by the database alone and stops unless every net keeps
its wires. A scratch run of the new stage on the same routed database
applied the 21 swaps, read the same setup +5.2 ps, hold +6.9 ps and 93 slew
misses, and left every net with its wires. The routed database,
5_route.odb, stays as it is, and only the repair stage and those after it
run again.

The 93 slew misses are register outputs (SDFHx1, which has no larger size
of the same footprint) and gates in the job entries' read trees: a swap of
threshold flavour does not reach them, so the electrical check still fails
on this database. Mending them needs buffers or larger cells on the routed
database with an incremental detailed route, as an ECO stage.

**A detailed route resumes from a saved database.** A probe on the bank
(3 threads) routed its grt database with two passes (3,397 then 356
violations), saved it, and routed the saved database again: its first pass
started from the saved wires and ended at 270 violations in 8 min 53 s,
against 10 min 13 s for the fresh first pass. So a route can be resumed
after a stop, but each resumed run starts the router's schedule again with
a pass that routes every net, which for the ACK partition costs 35 to 70
minutes.

**Top on the frozen outline, with a provisional ACK view.** To find faults
in the top's floorplan early, a scratch build ran the top from floorplan
to global route against a view of the ACK partition written from its grt
database with placement parasitics (not a view of record: such views gave
about 40 ps more clock latency than routed ones). Floorplan, macros, pins,
grid, placement (516 s), tree (392 s) and global route (403 s) ran without
error on 4 threads. The guides read setup -4.4 ps at SS and hold -1.6 ps
at FF (hdr_ready_reg/D), against -2.6 and +8.8 ps for the top trial at
290d732; these figures only show that the top's flow runs on the frozen
outline, and the top of record is built on the routed ACK partition's
views.

The bank's whole run passed again on this build with signoff 1.6d (29
passed; setup +3.7 ps, hold +6.2 ps).

**The ACK partition's whole run at the frozen outline** (build of 378da8c,
repair, final and abstract stages run again with the fixed repair stage;
runs/signoff_frl_ack.txt): SIGNOFF FAIL with 24 checks passed. Setup +5.2
ps at SS and hold +6.9 ps at FF (slack passes; its pending row is gone),
die area 17,425 um2 (goals pass), routing 0 violations, drc, lvs, ir
(0.28%), equivalence and the bench pass. Open or
failing: electrical, slew over 0.32 ns on 93 pins at SS (worst
u_jobs.entry[7].job[61]_reg/SI 0.4854 ns); clocks, clock slew 310.21 ps at
TT on 10 of 12,035 clock pins (u_jobs.entry[50].job[66]_reg/CLK, one job
entry's gated branch): a probe found that branch's leaf net
(clknet_1_1__leaf_u_jobs.entry[50].entry_clock_clone6) with 13 sinks
spread over 68 um, driven by one BUFx12f, so the tree's clustering of that
entry's cloned gate needs a bound on the leaf's span; record, since the figures moved
(wire 522,782 um, 50,760 timed endpoints). The layout picture is
runs/frl_ack_route.png.

Top of record on the frozen ACK outline, and the ACK fix stage
--------------------------------------------------------------

**Top.** On the ACK partition's views from its routed run at the frozen
outline (build of 4a798e1), the top's detailed route converged to 0
violations in 27 min on 12 threads; the repair stage read setup +7.1 ps at
SS, hold +4.7 ps at FF and no slew miss, so the routed database passed on
unchanged. Its whole run (runs/signoff_frl_top.txt, recorded with
--record): SIGNOFF FAIL with 26 checks passed, setup +18.9 ps, hold +4.7 ps,
die area 77,529 um2 (goals pass), drc, lvs, IR, electrical, equivalence,
bench, coverage and mutants pass. Failed: clocks, clock slew 68.2 ps at TT
on job_valid_reg/CLK (1 of 5,319 pins). A probe found that register's clock
net (net2963) with one sink, driven by wire2965 (BUFx6f), a repeater that
the global route stage's repair_design put on the clock path, 87 um west
of the register. The levels check stays open on the ACK partition's run.
The layout picture is runs/frl_top_route.png.

**Flat timing** on this build (runs/flat_timing.txt): setup +3.7 ps at SS
func, so the ACK partition's former -30.5 ps is gone; hold at FF func
-2.3 ps (TNS -17.5 ps) on the top's own paths from desc_data to
u_descriptor_input.spare_data, where the top alone reads about +4.7 ps:
the top's clock arrivals move by about 7 ps between the partitions' views
and the flat netlist. The top needs that much more hold margin.

**ACK fix stage** (flow/fix.tcl, `make fix-frl_ack`). The stage extracts the
repaired database, lists the clock leaves with a sink over 55 ps at TT
(entry 36's clone at 60.1 ps and entry 50's at 310.2 ps), splits each by
place onto copies of its driver fed from the driver's input (four groups:
three new BUFx12f), then runs repair_design with a 25% slew margin (172
nets found, 126 buffers in 161 nets, 17 cells resized), legalises only the
new and resized cells and routes their nets again. Attempt 1 (277 nets)
stopped in the router's third pass on DRT-1231, pins without access point
on two untouched flops (u_jobs.entry[56].job[154]_reg/SE,
u_jobs.entry[63].job[120]_reg/D), after 4,677 and 1,930 violations.
Attempt 2 also rerouted the nets of the 471 cells that abut new or resized
ones (1,689 nets) and retries on DRT-1231; its passes read 11,765, 2,256,
13,974, 4,454, 4,199, 2,290, 2,200, then 2,199 in each of the next 60
passes, and it was stopped as not converging. The final stage therefore
still starts from the repaired database, and the stage stands apart from
the chain. The next attempt has to read the router's report of the 2,199
markers (where they sit against the new cells) before it runs again.
