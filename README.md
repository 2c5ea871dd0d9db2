# Crockett-FRL

Crockett-FRL is the flow rate-limit and tarpit block of a DDoS mitigation
ASIC, one for each 400G port group. It takes one 192-bit packet descriptor a
cycle from the parser, refills and charges the flow's token bucket in one of
four flow banks, and returns a verdict (pass, drop or tarpit) to the queue
manager in arrival order. For tarpitted flows it builds TCP ACKs with a small
or zero window from the packet headers and sends them on a 256-bit egress
bus. A byte-wide register ring on its own clock configures it. It is built
hierarchically in ASAP7 for 1.06 GHz at the slow corner: four placements of
the bank partition (frl_bank), the ACK partition (frl_ack) and the top
(frl_top).

![frl_top after routing, release 1.1](runs/frl_top_route.png)

Release 1.1 (tag `release-1.1`, ee3912e) is signed off at every level,
for the frozen design and after the tarpit window ECO (section Release 1.1).
Against release 1.0 (tag `release-1.0`, dc8007b; section Release 1.0) it
mends the bank so that a host's bucket write can no longer leave a tarpit
slot that no bucket holds, or give one slot to two buckets, and feeds the
top's IR analysis at its bumps, on a top grid rebuilt so that the top meets
its IR share there. signoff/pending is empty.

Main after release 1.1 adds one bench check (162708d): the ring_busy run
sends result frames whose byte 1 meets the end of a read at every node
(runs/bench_mutants.rst, "Result frames that meet the end of a read"). The
RTL, constraints and flow are release 1.1's, and so are the layouts. The
check runs in CI's bench, mutants and coverage at every level, and the
bank's and the ECO bank's whole sign-off runs with it passed in a clean
build of 162708d; it has not run on the ACK partition's or the top's
netlists (Known misses).

## Targets and results

Every figure is release 1.1's. The release runs are `signoff run
--release` of frl_bank at 1e4efe2, frl_bank_eco at cdb70f3, frl_ack at
cdf6528, frl_top and frl_top_eco at 56c1910 (runs/release_*.txt); the clean
`make signoff` of 80bd13b rebuilt those layouts and gave the same verdicts
and figures (runs/clean_release_1.1.txt). Release 1.0's figures, where they
differ, follow in the same cell.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core at 943.4 ps, setup at SS | no violation | bank +12.3 ps (ECO +5.0 ps), ACK +14.7 ps, top +15.6 ps (ECO top +15.6 ps). Release 1.0: bank +3.7 ps, top +10.7 ps | the release runs, and the whole runs of the clean make signoff of 80bd13b |
| Hold at FF | no violation | bank +5.1 ps (ECO +5.0 ps), ACK +10.1 ps, top +5.8 ps (ECO top +5.8 ps), on a scan path of the verdict queue; the two port registers behind ack_ready +8 ps after the top's fix stage. Release 1.0: bank +6.2 ps, top +2.3 ps | same runs |
| ACK hold buffers | fewer than 2,000 | 1,626 inserted in all: 1,405 after the tree, 149 at global route, 63 on the guides and 9 in the fix stage (11,400 in the first pass) | stage logs of the clean make signoff of 80bd13b |
| ACK detailed route | converges, no cap on passes | at the frozen outline 0 violations after 3 h 24 min on 12 threads (24,471 after the first pass) | same run |
| Flat timing, both levels, extracted parasitics | no violation | setup +9.5 ps at SS func, hold +3.7 ps at FF func, inside u_bank0's tarpit unit (ECO build +5.0 ps and +3.5 ps). Release 1.0: +3.7 ps and +2.3 ps | scripts/flat_timing.py on the build of 56c1910 (runs/flat_timing.txt, runs/flat_timing_eco.txt) and in the clean make signoff of 80bd13b |
| Descriptors per 1,000 cycles | at least 1000 | 1000 | bench workload in the release runs and the clean make signoff's whole runs |
| Descriptor-to-verdict latency | at most 16 cycles without contention | 14 for all 500 descriptors of pass, drop and tarpit traffic; behind forced lane cycles at most 17 (Known misses) | scripts/latency.py in the clean make signoff of 80bd13b; bench tarpit_slots run in the bank's release run at 1e4efe2 |
| ACK lane interval | at most 8 cycles | 8.0 (one lane) | the release runs |
| Coverage, lines and branches | at least 90% | 100% and 100% at the bank, the ACK partition and the top: no point uncovered, and the bank arbiter's unreachable counter saturation points and the ACK egress's one-lane wrap left out with their reasons | the release runs |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | bank 29 and 18 (ECO bank 29 and 18), ACK 30 and 18, top 30 and 19 (ECO top 30 and 19) | the release runs |
| Scan flush, every chain of the routed netlists | all pass | the bank's 4 chains, the ECO bank's 4, the ACK partition's 4, the top's 22 (with the 4 ACK chains) and the ECO top's 22 pass | scripts/scan_flush.py in the clean make signoff of 80bd13b |
| No control output unknown after reset | none | none of 14, on the RTL and on the patched RTL | scripts/reset_x_sim.py in the clean make signoff of 80bd13b |
| Static IR drop | 1.0% a partition, 2.0% top, 3% in all | bank 0.79% and 0.80% (VDD, VSS), ACK 0.29% and 0.25%, top fed at its 32 bumps a rail 1.87% and 1.58% (ECO top the same); bank and top added 2.67% and 2.37%. Release 1.0, with every M9 strap of the top held at the supply: 1.78% and 1.54% added | the release runs, and scripts/check_targets.py in the clean make signoff of 80bd13b |
| DRC and LVS | clean | bank, ECO bank, ACK, top and ECO top clean | the release runs |
| Die and partitions | die 77,530 um2, bank 9,237 um2, ACK 17,425 um2 | die 77,529 um2; bank 9,236.8 um2; ACK 17,425 um2 (goals pass) | the release runs |

## Release 1.1

Release 1.1 is the commit tagged `release-1.1` (ee3912e). It differs from
80bd13b only in the README, doc/integration.rst and runs/, and its figures
come from the release runs named under Targets and results and from the
clean `make signoff` of 80bd13b (runs/clean_release_1.1.txt), which
rebuilt every level's layout as those runs had it and gave the same
verdicts and figures.

- Changes from release 1.0, each for a failing case or a report:
  - The bank (46061b3, 27eaf7f, 44e00a1): a ring bucket write keeps the
    lane's tarpit flag and slot, so it can clear the flag but never set it
    and never changes the slot field; a write that clears a set flag ends
    the connection through the tarpit unit's end request, which releases
    the slot exactly once and leaves alone a slot that another bucket has
    taken since. The interface
    specification (Where requests meet, and the bucket command) states the
    rule, and the bench's tarpit_slots run holds both failing cases.
  - The bench (591609e): assertions are off until the first core reset,
    since a gate-level run starts its registers at random values; `make
    tarpit-assertion` shows the tarpit unit's end request assertion
    stopping a run.
  - The top (cdf6528, 56c1910): M8 bands between the partitions' supply
    pin pairs with M7 taps to each pin's middle (flow/top_straps.tcl); the
    ir check of frl_top and frl_top_eco fed at the 32 bumps of each rail
    (signoff/frl_top_bumps.toml, `make bumps`); 20 ps of extra input hold
    margin in the tree and route repairs; a fix stage that times hold at
    FF as sign-off does and put a hold buffer before each of two port
    registers behind ack_ready (flow/top_fix.tcl).
  - frl_ack keeps release 1.0's netlist and layout.
- Signed off, `signoff run --release` SIGNOFF PASS: frl_bank, frl_ack and
  frl_top for the frozen design, frl_bank_eco and frl_top_eco after the
  tarpit window ECO, the ECO bank on the new frozen bank with 16 cells
  added and none moved. signoff/pending is empty.
- The project's own checks pass on the frozen and the ECO build: flat
  timing, scan flush, the four-state reset simulation, the targets check,
  the latency check and the tarpit unit's assertion, each also failing on
  its bad input.
- The clean `make signoff` of 80bd13b (`make -k -j3 signoff` on a fresh
  clone, with an empty build folder at its start) ended with exit status 0
  in its last sitting: SIGNOFF PASS for frl_bank, frl_ack, frl_top,
  frl_bank_eco and frl_top_eco, and every check of the project's own
  passing on both builds. It took six sittings on one clone and build
  folder, brought from cfbf172 to 80bd13b by `git pull`, each of the same
  command but the second (`make -k signoff-frl_ack`): the session's end
  stopped the first and the third, and the out-of-memory killer the
  second, each in the ACK partition's detailed route or fix stage; the
  fourth built the rest and ran every whole run and check; the fifth, run
  again to keep make's exit status, found the frozen and the ECO top's
  scan flush sharing one folder at once and was stopped, and 80bd13b gave
  the ECO build's flushes their own; the sixth, with every stage up to
  date, ran the whole runs and checks again. Every stage's layout equals
  that of the build on which the release runs were made (runs/closure.rst,
  "Clean make signoff of release 1.1").
- Open at the release: signoff's lock check reads not applicable in the
  clean clone, which has no copy of the specification's lock beside it;
  the release runs, on the same limits files, passed it. The Known misses
  below hold for this release.
- To rebuild: `make signoff` from a clean checkout with an empty build
  folder builds and signs off every level, the ECO after the frozen design,
  and runs the project's own checks; `make handoff` then collects the
  views. It takes about 7.5 hours as one run on this machine, of which the ACK
  partition's detailed route is 3 h 24 min on 12 threads.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0` (dc8007b). Its figures
come from the clean `make signoff` of that commit (runs/clean_release_1.0.txt),
which rebuilt every stage identically to the build of 2fa224b on which
the release runs below were made; dc8007b holds that build's flow
unchanged.

- Signed off, `signoff run --release` SIGNOFF PASS: frl_bank, frl_ack and
  frl_top for the frozen design, frl_bank_eco and frl_top_eco after the
  tarpit window ECO (runs/release_*.txt as the tag holds them; main has
  its own runs under the same names).
- Bank setup +3.7 ps and hold +6.2 ps (ECO bank +3.5 ps and +6.7 ps).
  Flat timing setup +3.7 ps and hold +2.3 ps (ECO build +3.5 ps and
  +2.3 ps). IR drop of a bank and the top added, 1.78% on VDD and 1.54%
  on VSS, with every M9 strap of the top held at the supply.
- The project's own checks pass on the frozen and the ECO build: flat
  timing, scan flush, the four-state reset simulation, the targets check
  and the latency check.
- The clean `make signoff` of this commit (`make -k -j3 signoff` on a
  fresh clone with an empty build folder) ended with exit status 0:
  SIGNOFF PASS for frl_bank, frl_ack, frl_top, frl_bank_eco and
  frl_top_eco, and every check of the project's own passing on both
  builds, with the figures given here and in the targets table.
  signoff/pending was empty.
- Open at the release: the top's thin hold (+2.3 ps at FF). signoff's lock check read not
  applicable in the clean clone, which has no copy of the specification's
  lock beside it; the build of record's runs, on the same limits files,
  passed it.
- To rebuild: `make signoff` from a clean checkout with an empty build
  folder builds and signs off every level, the ECO after the frozen design,
  and runs the project's own checks; `make handoff` then collects the
  views. It takes about 7 hours as one run on this machine: in the clean
  run of this commit, 5 h 13 min to the ACK partition's views (its
  detailed route 3 h 35 min on 12 threads, its fix stage 31 min), then the
  top to its detailed route, the route itself (47 min on 12 threads) and
  41 min after it for the top's last stages, the ECO top, the whole runs
  and the checks. That run took two sittings, since the session's end
  stopped the first in the top's detailed route (runs/closure.rst, "Clean
  make signoff of release 1.0").

## Known misses

- The flow's timing sessions from global route on (global route, the ACK
  partition's repair on its guides, repair, final's report, abstract, the
  ACK partition's fix stage and eco/top_eco.tcl), the top's fix stage
  aside, read the constraints before the parasitics, so at_mean_arrival
  measures a clock tree without wires and the port budgets hang on another
  register than sign-off's: at the top's FF corner one 8 ps later, which made the repair
  stage read +5.2 ps on a path that sign-off read at -3.4 ps (runs/closure.rst,
  "Top hold at FF: the port budgets measured after the parasitics"). The
  top's fix stage times hold in sign-off's order and mends what misses
  there. Putting the other stages in that order lays out every level again,
  so it waits for a round that rebuilds them anyway.
- The bank's hold at FF is +5.1 ps alone (+6.2 ps in release 1.0), and flat
  timing reads +3.7 ps inside u_bank0's tarpit unit (walk_wait to
  queue_entry[15]).
- An `--only ir` run of the top counts a partition at 0 W when that
  partition's own whole run is missing from build/signoff, and says nothing
  of it (seen for frl_ack). The whole runs of record ran after the
  partitions' runs and count each partition with the power of its run.
- One `make signoff` from a clean checkout with an empty build folder takes
  about 7.5 hours, of which the ACK partition's detailed route is 3.5 to 4.5
  hours on 12 threads (its wire per area is 2.2 times the bank's, set by
  the job entries' read and write structure; runs/closure.rst, "ACK
  partition's detailed route time"), longer than a working session. The
  clean runs of release 1.0 and 1.1 each took more than one sitting of the
  same command on the same clone and build folder; stage stamps are keyed
  on content, so a sitting keeps every stage that an earlier one finished
  on the same inputs and runs a stopped one again. The ACK partition's
  detailed route peaks at 22 GB, so nothing large may run beside it on
  this machine's 47 GB: once, beside the top's fix stage and two timing
  sessions, the out-of-memory killer stopped it.
- The ring_busy run's result frame trials (162708d) have not run in
  gate-level simulation on the ACK partition's or the top's netlists, nor
  in those levels' whole `signoff run`. Both need the layouts, which this
  machine did not hold, and a clean build takes about 7.5 hours. They ran
  on the RTL at every level (bench, mutants and coverage), in the ECO's
  bench, and in the bank's and the ECO bank's whole runs of a clean build
  of 162708d (SIGNOFF PASS, gate-level simulation 24 of 24 each).
- `make signoff` needs FLOW_HOME in the environment. The flow scripts read
  it from there, and the Makefile's default (/opt/orfs/flow) is not
  exported, so from a shell without it the floorplan stage stops at once
  (`can't read "::env(FLOW_HOME)"`). .ci/run exports it.
- Six mutants survive the bench (runs/bench_mutants.rst, "Survivors"):
  in the bank the tarpit macro's enable and the RST term of the
  retransmission test, whose effects no output of the top shows, and the
  end request's bucket compare, which no input sequence reaches because an
  end takes the tarpit unit before any new flow can take the slot; in the
  ACK partition an IPv4 fold step that is redundant and a term of the job
  timeout whose effect the specification's timeout window allows; at the
  top bank0's byte alignment, redundant in the assembled top.
- A descriptor that meets forced lane cycles takes up to 17 cycles to its
  verdict. In a flood of one bank with two or more slot releases and a
  ring command waiting, req_ready can fall every other cycle, and one
  descriptor can meet three such stalls (doc/plan.rst, "Lane arbitration
  and forced cycles"). We count forced lane cycles as contention, so the
  16-cycle target, which holds without contention, is met with 14 cycles.
  If the queue manager's slot is meant to hold under forced lane cycles
  too, this case misses it by one cycle. The tarpit_slots run checks the
  bound (runs/bench_mutants.rst).
- Repeated code that the duplicates tool finds and that is not yet shared:
  the timing report block of flow/cts.tcl, grt.tcl and final.tcl, the
  router block of eco/bank_eco.tcl, flow/route.tcl and flow/fix.tcl, the
  legalisation block of flow/fix.tcl, flow/top_fix.tcl and eco/bank_eco.tcl (and the timing
  summary of flow/fix.tcl and repair.tcl), the tree net search of
  flow/top_clock.tcl and flow/cts.tcl, the clock and reset block of the
  latency bench and the main bench, and the bucket and profile writers of
  the generator's configuration and its steps after a core reset
  (model/generate.py), which differ in how they track register values. Sharing the flow's blocks through
  flow/platform.tcl reruns every stage of every level, so it waits for a
  round that rebuilds them anyway.

## RTL freeze

The RTL was frozen at commit 32bb7df for release 1.0 (it qualifies
ack_last by ack_valid, after the four-state reset simulation found ack_last
unknown after reset). After the release it changed once, in the bank
(46061b3, 27eaf7f and 44e00a1), for two failing cases that the tarpit_slots
run now holds: a host's bucket write that cleared a tarpitted bucket's flag
left its slot out of the free map for good, and a write of an old copy of
an entry gave a bucket a slot that another bucket held, whose ACKs then
carried the other connection's numbers. An RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message or
its run record.

## Flow

Each stage is one OpenROAD script in flow/ and saves its database under
build/NAME/; scripts/stage.py reruns a stage only when the content of its
inputs (scripts, constraints, the previous database) has changed, so a run
restarts from the stage whose inputs changed. The stages are `make
synth-NAME`, `floorplan-NAME`, `place-NAME`, `cts-NAME`, `grt-NAME`,
`route-NAME`, `repair-NAME`, `final-NAME` and `abstract-NAME` for NAME in
frl_bank, frl_ack and frl_top, and `fix-frl_ack` and `fix-frl_top`
between the repair and final stages of the ACK partition and the top.
Every stage runs at a fixed thread count (4; the detailed router and the
repair stage 7 on the bank, 12 on the ACK partition and the top), and a
stage run again on the same inputs gives the same layout, so a stage whose
inputs are unchanged in content is skipped. The layout is the same, not
always the file: the global route stage's database, and the ACK
partition's databases after it, can differ in their bytes while the DEF
written from them is the same, and then the stages after them run again
to the same result (runs/closure.rst, "Clean make signoff of release
1.1").

| Stage | Database | What it does |
|---|---|---|
| synth | synth.v | Yosys with read_slang, ABC at the slow corner |
| floorplan | 1_*.odb | die, memories or partitions, pins, taps, supply grid (at the top also M8 bands and M7 taps over the partitions, flow/top_straps.tcl) |
| place | 2_place.odb | global placement, scan swap and stitching, spares, clock gates split by place in the partitions, port buffers, repair, legalisation |
| cts | 3_cts.odb | clock trees at SS and FF together (the top's own tree in flow/top_clock.tcl), memory clocks put back on the tree, constraints read again with propagated clocks, setup and hold repair (at the top with 20 ps of extra hold margin on the data inputs and a setup margin of 20 ps kept by the hold repair, flow/top_hold.tcl) |
| grt | 4_grt.odb | global route (M2 to M6 in the partitions, M2 to M7 at the top), repair on global-route parasitics, antenna diodes; the ACK partition is then routed globally again with M2 and M3 held back (adjustments 0.6 and 0.45) |
| route | 5_route.odb | the ACK partition's setup and hold repaired on those guides; detailed route, antenna repair |
| repair | 5_repair.odb | timing and slew with the routed wires' extracted parasitics at SS and FF; where anything misses, cells on the missing paths change threshold flavour in place, so that no wire changes; otherwise the routed database unchanged |
| fix (ACK partition) | 5_fix.odb | on the routed database, in two rounds, each on the extraction of the database before it and each with its own detailed route: (1) slow clock leaves split onto copies of their driver, and one BUFx6f or BUFx12f on each net with a pin over 290 ps at SS, halfway to its loads; (2) the same on nets still over, then setup and hold repair with 10 ps margins. Non-default rules taken off, only new and resized cells placed, their nets and their neighbours' routed again, each session a process of its own (the route restarted in a new one after DRT-1231) |
| fix (top) | 5_fix.odb | hold at FF timed as sign-off times it, the fast corner alone with the parasitics read before the constraints (whose port budgets measure the clock tree as they are read), in each mode; each register data pin under 5 ps gets the smallest HB*xp67 hold buffer that brings it to 5 ps, setup at SS read alone must keep 20 ps; new cells placed with every other cell locked, non-default rules taken off, the touched and neighbouring nets routed again by flow/fix.tcl's routing session (flow/top_fix.tcl); where nothing misses, the repaired database unchanged |
| final | 6_final.* | fill, DEF and GDS (KLayout, from the DEF written before extraction), netlist, SPEF (the kit's extraction rules), SDC of both modes, layout picture |
| abstract | NAME.lef, NAME.{ss,tt,ff}.lib | the level's LEF and a Liberty view a corner, each corner in a session of its own, from the routed level with its SPEF |

The top's ir check is fed at the bumps: `make bumps` writes
signoff/frl_top_bumps.toml, the points on each rail's M9 straps under each
bump's pad, from the top's floorplan (flow/bumps.tcl), and `make
bumps-check` fails when the committed file is not what the floorplan gives.

The hand-off views of a level are build/NAME/6_final.gds, 6_final.v,
NAME.spef, 6_final.func.sdc, 6_final.shift.sdc, NAME.lef and
NAME.{ss,tt,ff}.lib. `make handoff` collects them into build/handoff/frozen
and `make handoff-eco` the ECO's set into build/handoff/eco, each with a
manifest of checksums (scripts/manifest.py; 27 files a set in the clean
run of 80bd13b), and doc/integration.rst
describes them for chip integration. The tarpit window ECO is kept as
patches in eco/ (see eco/README.rst); `make eco-src` applies them to a copy
of the checkout and `make eco-bench` runs the bench, mutants and coverage on
the patched RTL.

`make -k signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` whole on frl_bank, frl_ack and frl_top (each run's printed
lines are kept in build/signoff/NAME.txt), and then the project's own checks
(`make checks`), each of which is also run on a bad input on which it must
fail:

| Check | Script | Bad input |
|---|---|---|
| scan flush through every chain of the routed netlists | scripts/scan_flush.py | tests/cases/scan_broken_chain |
| four-state reset simulation in Icarus: no control output unknown after reset | scripts/reset_x_sim.py | tests/cases/reset_x_unreset_flag |
| flat timing of the top with every partition copy, extracted parasitics, both modes, SS and FF | scripts/flat_timing.py | tests/cases/flat_timing_short_period |
| utilisation of each partition, top channel widths, SLVT share, IR split (1.0% a partition, 2.0% top) | scripts/check_targets.py | tests/cases/targets_over_limits |
| descriptor-to-verdict latency of 500 descriptors of pass, drop and tarpit traffic, at most 16 cycles | scripts/latency.py | tests/cases/latency_extra_stage |
| the tarpit unit's end request assertion, on the unit alone in Verilator | `make tarpit-assertion` | tests/cases/tarpit_end_overrun (a second end request while one waits) |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan.rst (the specification with its floorplan and clocking), interface.rst (ports, formats, registers), design_review.rst |
| rtl/, macros/ | SystemVerilog RTL, one module per file; behavioural models of the kit macros |
| model/, tests/cases/ | Python reference model and the bench cases it generates (`python3 model/generate.py`) |
| tb/ | self-checking top-level bench, twelve runs |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Yosys synthesis and the OpenROAD stages, one script a stage |
| scripts/ | the project's own checks and stage stamps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the table of runs and their records |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout
and Python 3, with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Test command

    make test

It lints the RTL, runs `signoff run --only lock,design,bench,mutants,coverage`
at every level (the top's bench, which also serves the partitions; mutants
are drawn from each level's own RTL), takes frl_bank through global
placement, runs `signoff run --early` at every level, holds the placed bank
to the floorplan and scan targets with `scripts/check_floorplan.py`, and runs
the four-state reset simulation, the latency check and the target check's
bad case, and the tarpit unit's assertion on its own (`make
tarpit-assertion`). `.ci/run` calls it on a clean checkout. `make -k signoff` is the
full build and sign-off (see Flow); it runs outside CI and takes about 7.5
hours on 15 cores, most of them in the ACK partition's detailed route (3.5
to 4.5 hours on 12 threads). It builds and signs off the ECO (signoff-eco,
eco-checks) after the frozen levels.
