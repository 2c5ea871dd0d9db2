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

![frl_top after placement](runs/frl_top_place.png)

The design is not signed off. It is at trial placement: every level is
placed at 943.4 ps; clock trees, routing, GDS and the whole sign-off run are
still to come (signoff/pending lists every open check).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core | 943.4 ps | placed WNS +0.1 ps (bank), +7.5 ps (ACK), +85 ps (top), ideal clocks | Trial placement record, dc03899 |
| Descriptors per 1,000 cycles | at least 1000 | 1000 | bench workload, f679fae |
| Descriptor-to-verdict latency | at most 16 cycles | 14 | bench workload, f679fae |
| ACK lane interval | at most 8 cycles | 8.0 (one lane) | bench workload, f679fae |
| Mutants caught (bank, ACK, top) | 26 of 30 and 14 of 20 | 26 and 16, 30 and 17, 28 and 17 | Bench and mutants record, f679fae |
| Bank utilisation at floorplan | 54% | 54.0% | Trial placement record |
| ACK utilisation at floorplan | 52% | 52.0% | Trial placement record |
| Top channels | at most 12 um | 10.58 um | Trial placement record |
| Cells (bank, ACK, top at synthesis) | plan 22,000, 19,000, 11,000 | 14,194, 23,314, 13,847 | Trial synthesis record, dc03899 |
| SLVT share | at most 32% | 8.4% bank, 4.0% ACK, 2.4% top at the first synthesis | Trial synthesis record |
| Setup and hold at SS and FF, routed | no violation | not run yet | |
| Static IR drop | 3% in all, 0.5% partition, 2.5% top | not run yet | |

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

It lints the RTL, runs `signoff run --only lock,design,bench,mutants` at every
level (the top's bench, which also serves the partitions; mutants are drawn
from each level's own RTL), takes frl_bank through
global placement, runs `signoff run --early` at every level and holds the
placed bank to the floorplan and scan targets with `scripts/check_floorplan.py`.
`.ci/run` calls it on a clean checkout. The stages are `make synth-NAME`,
`make floorplan-NAME` and `make place-NAME` for NAME in frl_bank, frl_ack and
frl_top.
