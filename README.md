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

![frl_top after routing](runs/frl_top_route.png)

The bank partition is signed off: its whole sign-off run at a2e0b5c ended
SIGNOFF PASS in both modes at SS, TT and FF, a `make signoff` from a fresh
clone of 350c9e6 with an empty build folder rebuilt it bit for bit and
passed again, and `signoff run --release` passes (runs/release_frl_bank.txt).
The tarpit window ECO (eco/README.rst) was made on the routed bank by `make
eco-frl_bank`, and its whole run against signoff/frl_bank_eco.toml, with
the frozen layout's ports, pins, outline and placement kept, ended SIGNOFF
PASS (setup +3.5 ps, hold +6.7 ps; runs/eco_bank.rst), also with --release.

The ACK partition is routed at its frozen outline (4 h 32 min on 12
threads) and then mended on the routed database by the fix stage
(flow/fix.tcl, `make fix-frl_ack`, build of 147e3c3): its whole run
(runs/signoff_frl_ack.txt) now passes clocks, goals, routing, drc, lvs, IR,
equivalence, bench, coverage and mutants, and misses the slew bar on 18
pins at SS (93 before the stage) and slack by -7.3 ps setup at SS and
-5.3 ps hold at FF. The top was rebuilt on that partition
(147e3c3, runs/signoff_frl_top.txt): its whole run passes 27 checks, clocks, electrical, drc, lvs, IR and goals among them (the 68.2 ps clock slew of the previous top is mended), with hold +2.1 ps, and misses setup by 5.9 ps at SS on 33 input paths from hdr_data, where the new input hold margin put two hold buffers; levels stays open on the ACK partition's run. Flat timing of that build passes hold
everywhere and misses setup by 2.5 ps at SS func on the ACK partition's own
path; scan flush passes on all chains. The top with the ECO bank in all four placements (runs/signoff_frl_top_eco.txt) passes 28 checks, the frozen table among them now that it starts from the frozen top's routed database, and has the same setup miss. What is open is
listed in signoff/pending with its figure, and runs/closure.rst records
each class of failure with its cause, its fix and the figures before and
after.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core at 943.4 ps, setup at SS | no violation | bank +3.7 ps (ECO +3.5 ps); ACK -7.3 ps; top -5.9 ps (ECO top -5.9 ps) | bank and bank ECO whole runs in the clean make signoff at 350c9e6; ACK, top and ECO top whole runs on the build of 147e3c3 |
| Hold at FF | no violation | bank +6.2 ps (ECO +6.7 ps); ACK -5.3 ps; top +2.1 ps | same runs |
| ACK hold buffers | fewer than 2,000 | 1,399 after the tree and 281 at global route (11,400 in the first pass) | ACK at 350c9e6 |
| ACK detailed route | converges, no cap on passes | 0 violations after ten passes, 5 h 47 min on 7 threads; at the frozen outline 0 violations, 4 h 32 min on 12 threads (24,471 after the first pass) | clean make signoff at 350c9e6; route stage of edb43c8 on the build of 502b0e8 |
| Flat timing, both levels, extracted parasitics | no violation | setup -2.5 ps at SS func (the ACK partition's own path); hold +2.6 ps at FF func, passes everywhere | scripts/flat_timing.py on the build of 147e3c3 (runs/flat_timing.txt) |
| Descriptors per 1,000 cycles | at least 1000 | 1000 | bench workload, bank whole run a2e0b5c |
| Descriptor-to-verdict latency | at most 16 cycles | 14 for all 500 descriptors of pass, drop and tarpit traffic | scripts/latency.py, clean make signoff at 350c9e6 |
| ACK lane interval | at most 8 cycles | 8.0 (one lane) | bench workload |
| Coverage, lines and branches | at least 90% | 100% and 100% at every level | bench runs at 794745a |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | bank 26 and 16, ACK 30 and 17, top 28 and 18 | bench runs at a2e0b5c and 794745a |
| Scan flush, every chain of the routed netlists | all pass | 4 bank, 4 ACK and 22 top chains pass | scripts/scan_flush.py on the build of 147e3c3 |
| No control output unknown after reset | none | none of 14 | scripts/reset_x_sim.py, clean make signoff at 350c9e6 |
| Static IR drop | 1.0% a partition, 2.0% top, 3% in all | bank 0.80%, ACK 0.20%, top trial 3 0.91%; bank and top added 1.71% | whole runs in the clean make signoff at 350c9e6; top trial 3 |
| DRC and LVS | clean | bank, ACK, top and ECO top clean | whole runs above |
| Die and partitions | die 77,530 um2, bank 9,237 um2, ACK 17,425 um2 | die 77,529 um2; bank 9,236.8 um2; ACK 17,425 um2 (goals pass) | whole runs on the build of 147e3c3; bank at 350c9e6 |

## Known misses

- The ACK partition (build of 147e3c3, runs/signoff_frl_ack.txt) misses
  the slew bar on 18 pins at SS (worst _28721_/A 0.461 ns), loads of long
  routed wires that the fix stage's repair_design, reading the extracted
  parasitics, leaves alone; and slack: setup -7.3 ps at SS on
  u_jobs.select[5] to u_jobs.candidate[50], where that repair put a BUFx6f
  behind a BUFx10 on a long net, and hold -5.3 ps at FF on hdr_data[9] to
  u_second_memory.u_macro/wd_in[9]. Before the fix stage the same partition
  read +5.2 ps and +6.9 ps with 93 slew pins and a 310 ps clock slew; the
  clock slew is mended. The next step is to repair only the nets over the
  bar, with repeaters along their routed wires (runs/closure.rst, "ACK fix
  stage in the chain, and the top's clock and input hold fixes").
- The top (147e3c3, runs/signoff_frl_top.txt) misses setup by 5.9 ps at SS func on 33 input paths (hdr_data[202] to header_data[202]_reg/D the worst): the 10 ps of extra hold margin that the top's repairs give its data inputs (flow/top_hold.tcl) put two HB4xp67 on that path, 246 ps at SS against a port budget of 470 ps. The margin is to be limited to the paths that flat timing reads tighter. The levels check stays open on the ACK partition's run.
- Flat timing (runs/flat_timing.txt) misses setup by 2.5 ps at SS func on
  the ACK partition's own path above; hold passes at SS and FF in both
  modes (+2.6 ps at FF func, -2.3 ps before the top's input hold margin).
- The top with the ECO bank (runs/signoff_frl_top_eco.txt) keeps the frozen top's cells and wires and has the same setup miss; its frozen table, goals and record now pass. The bank and the bank ECO pass signoff run --release (runs/release_frl_bank.txt, runs/release_frl_bank_eco.txt); the other levels have no release run yet.
- Release 1.0 waits for the ACK partition. The whole `make signoff` from a
  clean checkout has not been run on this flow: the ACK partition's route
  alone takes four and a half hours, and the fix stage about half an hour.
- The top's stages now list the partitions' views as inputs, so a changed
  view reruns the whole top; before, only its floorplan did, and this
  session's first top trial went past a changed ACK view unnoticed.
- Repeated code that the duplicates tool finds and that is not yet shared:
  the timing report block of flow/cts.tcl, grt.tcl and final.tcl, the
  router block of eco/bank_eco.tcl, flow/route.tcl and flow/fix.tcl (and the
  timing summary of flow/fix.tcl and repair.tcl), the tree net search
  of flow/top_clock.tcl and flow/cts.tcl, and the clock and reset block of
  the latency bench and the main bench. Sharing the flow's blocks through
  flow/platform.tcl reruns every stage of every level, so it waits for a
  round that rebuilds them anyway.

## RTL freeze

The RTL is frozen at commit 32bb7df, the last commit that changed rtl/ (it
qualifies ack_last by ack_valid, after the four-state reset simulation found
ack_last unknown after reset). From here on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.

## Flow

Each stage is one OpenROAD script in flow/ and saves its database under
build/NAME/; scripts/stage.py reruns a stage only when the content of its
inputs (scripts, constraints, the previous database) has changed, so a run
restarts from the stage whose inputs changed. The stages are `make
synth-NAME`, `floorplan-NAME`, `place-NAME`, `cts-NAME`, `grt-NAME`,
`route-NAME`, `repair-NAME`, `final-NAME` and `abstract-NAME` for NAME in
frl_bank, frl_ack and frl_top, and `fix-frl_ack` between the ACK
partition's repair and final stages. Every stage runs at a fixed thread count (4;
the detailed router and the repair stage 7 on the bank, 12 on the ACK
partition and the top),
and a stage run again on the same inputs gives the same database, so a
stage whose inputs are unchanged in content is skipped.

| Stage | Database | What it does |
|---|---|---|
| synth | synth.v | Yosys with read_slang, ABC at the slow corner |
| floorplan | 1_*.odb | die, memories or partitions, pins, taps, supply grid |
| place | 2_place.odb | global placement, scan swap and stitching, spares, clock gates split by place in the partitions, port buffers, repair, legalisation |
| cts | 3_cts.odb | clock trees at SS and FF together (the top's own tree in flow/top_clock.tcl), memory clocks put back on the tree, constraints read again with propagated clocks, setup and hold repair (at the top with 10 ps of extra hold margin on the data inputs, flow/top_hold.tcl) |
| grt | 4_grt.odb | global route (M2 to M6 in the partitions, M2 to M7 at the top), repair on global-route parasitics, antenna diodes; the ACK partition is then routed globally again with M2 and M3 held back (adjustments 0.6 and 0.45) |
| route | 5_route.odb | the ACK partition's setup and hold repaired on those guides; detailed route, antenna repair |
| repair | 5_repair.odb | timing and slew with the routed wires' extracted parasitics at SS and FF; where anything misses, cells on the missing paths change threshold flavour in place, so that no wire changes; otherwise the routed database unchanged |
| fix (ACK partition) | 5_fix.odb | on the routed database: slow clock leaves split onto copies of their driver, slew repair with buffers of BUFx6f and up, setup and hold repair, non-default rules taken off, only new and resized cells placed, their nets and their neighbours' routed again, the detailed route in a session of its own (restarted in a new one after DRT-1231) |
| final | 6_final.* | fill, DEF and GDS (KLayout, from the DEF written before extraction), netlist, SPEF (the kit's extraction rules), SDC of both modes, layout picture |
| abstract | NAME.lef, NAME.{ss,tt,ff}.lib | the level's LEF and a Liberty view a corner, each corner in a session of its own, from the routed level with its SPEF |

The hand-off views of a level are build/NAME/6_final.gds, 6_final.v,
NAME.spef, 6_final.func.sdc, 6_final.shift.sdc, NAME.lef and
NAME.{ss,tt,ff}.lib. `make handoff` collects them into build/handoff/frozen
with a manifest of checksums (scripts/manifest.py), and doc/integration.rst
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
bad case. `.ci/run` calls it on a clean checkout. `make -k signoff` is the
full build and sign-off (see Flow); it runs outside CI and takes over six
hours on 15 cores, most of them in the ACK partition's detailed route (4 h
32 min on 12 threads). It builds and signs off the ECO (signoff-eco,
eco-checks) after the frozen levels.
