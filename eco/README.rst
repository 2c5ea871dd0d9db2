Tarpit window ECO
=================

After the frozen design signed off, the tarpit rule changed. A
retransmission from a tarpitted peer that the retry limit still allows now
halves the advertised window instead of setting it to 0: the tarpit unit
writes the stored window shifted right by one bit, so 1 becomes 0 and 0
stays 0. The first ACK's window (TARPIT_WINDOW), the release on the retry
limit, age-out, RST, the SYN restart and the ACK lane's checksum update are
unchanged. The Crockett-FRL plan states the rule in its section Tarpit
window ECO.

The frozen RTL, model, bench and documents stay as they are, so make still
rebuilds the frozen design. The ECO is a set of patches that make applies,
in this order, to a copy of the checkout's tracked files.

=========== ===============================================================
Patch       Changes
=========== ===============================================================
spec.patch  The plan's retransmission rule and its section Tarpit window
            ECO, and the window rule of the ACK frame in the interface
            specification
rtl.patch   The next-window logic of frl_tarpit_unit
model.patch A halve_window option of the reference model (off by default,
            which is the frozen rule), the generator's --halve-window
            switch, and a model test of the new rule
bench.patch The bench's expectations under the new rule: the case files
            written by ``python3 model/generate.py --halve-window``, the
            halved windows of the directed SYN and retry check (where the
            frozen bench expects 0), a bank1 flow in the tarpit_slots case
            that halves 0x002D down to 0, and a directed check in the
            tarpit_slots run
=========== ===============================================================

The directed check runs in the tarpit_slots run, because the bench already
has the twelve runs that sign-off allows. A flow starts with TARPIT_WINDOW
0xFFFF and RETRY_LIMIT 17 and resends its first segment 18 times. Its ACKs
carry 0x7FFF, 0x3FFF and so on down to 0x0001, then 0 twice, and the 18th
resend ends the slot (reason 3, FREE_SLOTS back). A segment with another
sequence number after the third resend gets the window in hand (0x1FFF).
The ACK monitor checks every frame byte for byte, IPv4 and TCP checksums
included.

Running
-------

The main Makefile takes these targets with ``include eco/eco.mk``.

============= ===========================================================
Target        Work
============= ===========================================================
eco-src       Copies the tracked files of the working tree to
              build/eco/src and applies the patches there. A patch that
              needs fuzz or leaves a rejected hunk stops it. The copy is
              made again on every call.
eco-cases     Runs the model's tests in the copy and writes the case files
              with the patched generator, which must give exactly the ones
              that bench.patch holds
eco-bench     Runs ``signoff run ... --only lock,design,bench,mutants,coverage``
              for frl_bank and then frl_top in the copy, on three cores,
              with reports in build/eco/signoff/LEVEL
eco-frl_bank  Resynthesises the patched bank, lists the cones that
              changed, patches a copy of the frozen routed bank, runs the
              frozen flow's repair stage on it (threshold swaps in place,
              where a path misses) and writes its hand-off views, all in
              build/eco/build/frl_bank
eco-frl_top   Resynthesises the patched top, times the frozen routed top
              against the ECO bank's views and writes the top's hand-off
              views with the ECO bank's GDS, in build/eco/build/frl_top
signoff-eco   The whole sign-off runs of signoff/frl_bank_eco.toml and
              signoff/frl_top_eco.toml, in build/signoff/frl_bank_eco and
              build/signoff/frl_top_eco
eco-checks    Scan flush, four-state reset simulation (of the patched
              RTL), flat timing and the target check on the ECO build
============= ===========================================================

``make signoff`` runs signoff-eco and eco-checks after the frozen levels'
runs and checks.

``ECO_PATCHES``, ``ECO_SRC``, ``ECO_LEVELS``, ``ECO_CHECKS`` and
``ECO_OUT`` can be set on the command line, for example to run the patched
bench on the frozen RTL:

.. code-block:: sh

   make eco-bench ECO_PATCHES="eco/spec.patch eco/model.patch eco/bench.patch" \
     ECO_SRC=build/eco/frozen_rtl ECO_CHECKS=lock,design,bench ECO_OUT=build/eco/frozen_rtl_bench

The lock check reads N/A in the copy, because no locked limits lie beside
it. The copy's limits files are the checkout's, whose own run compares them.

To make a patch again after a change of the frozen files, we apply the
patches before it to a fresh copy, edit there and take the difference. For
bench.patch the case files are written by the patched generator with
``--halve-window``.

Physical ECO of the bank
------------------------

The frozen bank (build/frl_bank, built by ``make abstract-frl_bank``) is
never written. eco-frl_bank copies its routed and filled database to
build/eco/frozen/frl_bank.odb, which the sign-off's [frozen] table compares
against, and to build/eco/build/frl_bank/6_frozen.odb, where the ECO starts.
Each step is a stage with a content stamp, as in the main flow:

============== =============================================================
Stage          Work
============== =============================================================
synth          flow/synth.tcl of the patched copy, run in build/eco/src
cones          eco/changed_cones.py: both netlists are cut at every flop,
               clock gate and macro, and each cone of the patched netlist is
               proved equal to the frozen one or shown to differ (Yosys and
               ABC). An undecided cone fails the stage
eco            eco/bank_eco.tcl on the frozen database: checks that the
               cones it patches are exactly the changed ones, adds the new
               gates, routes the touched nets again and repairs antennas
repair         flow/repair.tcl, the frozen flow's repair stage: setup, hold
               and slew with the routed wires' extracted parasitics at SS and
               FF, and threshold swaps in place on the cells of a missing
               path, so that no cell moves and no wire changes
final          flow/final.tcl: netlist, SPEF, SDC of both modes, DEF and GDS
abstract       flow/abstract.tcl: LEF and the three Liberty views
============== =============================================================

Synthesis names the window field of the write stage (write_entry[80:65])
after the job bus that it drives, so the changed registers are
rsp_data[83:69], window bits 0 to 14. Bit 15 and every macro pin keep their
cones. A retry step never comes with a fresh start, so each new next state
is the frozen one ORed with the retry step and the next stored bit:

.. code-block:: text

   D(bit) = frozen_D(bit) | (retry_step & tarpit_read_data[66 + bit])

Each bit gets a new AO21x1 (LVT) beside its flop, and a new BUFx4 beside the
retry step's BUFx3 drives the 15 new gates, so the retry step's own net,
whose path from the memory's read data has about 25 ps of slack, gains only
one pin. The fill and decap cells around each new cell are taken out, only
the new cells are legalised (every other cell is LOCKED meanwhile), and
flow/final.tcl fills the gaps again. No frozen cell moves and no frozen gate
becomes dead. eco_cells.txt in the build folder lists the new cells, their
connections and the fill that was taken out.

The spares beside the tarpit memory do not serve this cone. They stand 50
to 80 um south of the window flops and of the retry step, and the first
attempt, which wired the cone through a spare AO22 as buffer and the spare
AO21 and AO22 gates, missed setup by 179 ps (the retry step reached
rsp_data[80]_reg through 195 ps and 141 ps of x1 gates on long wires). The
spares therefore stay tied.

signoff/frl_bank_eco.toml signs the result off against the same limits. Its
design file (eco/frl_bank.json) names the patched RTL, bench, case files,
plan and model in build/eco/src, so eco-src must have run first. Every bench
run gets ``+cases=build/eco/src/tests/cases``, because the bench would read
the frozen case files under tests/cases of the project's root otherwise.

.. code-block:: sh

   make eco-frl_bank
   make signoff-frl_bank_eco    # the whole run, in build/signoff/frl_bank_eco

Results
-------

=================================== ========================= =========================
Check                               frl_bank                  frl_top
=================================== ========================= =========================
Patched bench on patched RTL        16 of 16, BENCH PASS in   16 of 16, BENCH PASS in
                                    all 12 runs               all 12 runs
Coverage, lines and branches        100% (593), 100% (266)    100%, 100%
Mutants, all and control            29 of 30, 18 of 20        30 of 30, 19 of 20
=================================== ========================= =========================

The bank's column is its `signoff run --release` of frl_bank_eco at
cdb70f3 (runs/release_frl_bank_eco.txt), and the top's is its `signoff run
--release` of frl_top_eco at 56c1910 (runs/release_frl_top_eco.txt), which
ends SIGNOFF PASS. Both are
on the RTL that carries the mended bucket write, and every script and patch
in eco/ runs on main. The release 1.0 build also ran the patched bench on the
frozen RTL, where it fails as described below, and the frozen bench on the
frozen RTL, which passes.

On the frozen RTL, the tarpit_slots, reset_core, reset_ring, backpressure,
headers, ring_busy, mixed and workload runs fail on ACK windows. With the
frozen case files (``+cases``), the tarpit_slots run fails on the directed
checks alone, from the first halved window on.

The draw put no mutant in the changed lines. The survivors are the frozen
design's (the tarpit macro's enable, the RST term of the retransmission test
and the end request's bucket compare in the bank, and bank0's byte alignment
at the top), which the record Bench and mutants explains. We therefore ran four mutants of the new window by hand. Every one fails the bench:

============================= ===============================================
Mutant of retransmit_window   Runs that fail
============================= ===============================================
No shift                      8 of 12, tarpit_slots among them
Bit 15 stuck at 1             8 of 12
Bit 0 stuck at 1              8 of 12
Bit 0 stuck at 0              tarpit_slots (the bank1 flow) and backpressure
============================= ===============================================

The bank's physical ECO and its whole sign-off run are recorded in the run
record Tarpit window ECO on the routed bank. The ACK partition's checks are
not run again, since the ECO does not touch its RTL or its layout.

The top with the ECO bank
-------------------------

The ECO keeps the bank's pins and outline, so its LEF is the frozen bank's
(eco-frl_top compares the two files and stops if they differ) and the top
keeps its own placement, wires and netlist. eco/top_eco.tcl opens a copy of
the frozen routed top after its fix stage (build/eco/build/frl_top/5_frozen.odb,
a copy of build/frl_top/5_fix.odb) with the frozen
top's SPEF and the ECO bank's timing views, reports setup and hold at SS and
FF in both modes, and stops on any miss, since the top would then need a
repair of its own, which signoff/frl_top_eco.toml would have to list under
its [frozen] exceptions. With no miss the database goes on unchanged, and
flow/final.tcl writes the top's views again, its GDS taking in the ECO
bank's. The ACK partition's views are read from the frozen build through a
link, build/eco/build/frl_ack.

signoff/frl_top_eco.toml keeps the top's ports, pins, pin order, outline,
placement and netlist against the frozen top's database
(build/eco/frozen/frl_top.odb), with no cell added or moved as goals, and
points the bank macro at the ECO bank's views and its whole run. It shares
everything else with signoff/frl_top.toml through
signoff/frl_top_common.toml, as the two bank configurations share
signoff/frl_bank_common.toml.
