Tarpit window ECO on the routed bank
====================================

The tarpit rule changed after the bank was signed off: a retransmission
under the retry limit now halves the stored window instead of clearing it
(eco/rtl.patch). The frozen bank (build/frl_bank/6_final.odb, whole sign-off
run PASS with setup +3.7 ps and hold +6.2 ps) was patched on a copy by
``make -f Makefile -f eco/eco.mk eco-frl_bank`` and signed off with
``signoff run signoff/frl_bank_eco.toml -j 4 --out build/eco/signoff/frl_bank_eco``.

Changed cones
-------------

The patched RTL was synthesised by flow/synth.tcl in build/eco/src. ABC
restructures the whole netlist on any change (cell counts per type moved by
up to 50), so the two netlists were compared cone by cone, cut at every flop,
clock gate and macro pin (eco/changed_cones.py, report in
build/eco/build/frl_bank/changed_cones.txt)::

    6737 cone ends, 6722 proved equal, 15 changed, 0 undecided

=============================== ================================ ==========================================
Changed pins                    RTL register                     Next state, frozen and patched
=============================== ================================ ==========================================
rsp_data[69]_reg/D to           write_entry[65] to [79]          fresh ? tarpit_window : read & ~step
rsp_data[83]_reg/D              (window bits 0 to 14)            fresh ? tarpit_window : step ? read[+1] : read
=============================== ================================ ==========================================

Synthesis names the write stage's window field after the job bus that it
drives (rsp_data). Window bit 15 (rsp_data[84]) and every macro pin keep
their cones, since the new window reaches the memory only through these
registers. A retry step never comes with a fresh start, so each new next
state is the frozen one ORed with ``retry_step & tarpit_read_data[66 + bit]``.

First attempt: the spares
-------------------------

The first run of eco/bank_eco.tcl built the cone from the spares beside the
tarpit memory: spare_ao21x1_0 to 7 and spare_ao22x1_1 to 7 as the 15 OR
gates, and spare_ao22x1_0 with both pairs tied together as a buffer of the
retry step. It routed clean, and equivalence passed, but setup failed::

    FAIL  slack        35 of 36 items passed, 59 s
            fail setup/func/SS: -0.17917 ns (at least 0), u_tarpit.u_macro/rd_out[81] to rsp_data[80]_reg/D; 16 of 6272 endpoints miss, by 2.007 ns in all

The spares stand at y 49 um, the window flops at y 92 to 113 um and the
retry step's BUFx3 (place956) at y 128 um. The x1 gates then drove 80 um and
60 um of wire::

     48.8  932.6 ^ place956/Y (BUFx3_ASAP7_75t_L)
    195.0 1127.6 ^ spare_ao22x1_0/Y (AO22x1_ASAP7_75t_R)
    141.1 1268.7 ^ spare_ao22x1_4/Y (AO22x1_ASAP7_75t_R)

The frozen path through place956 to these flops had 154 ps of slack, and
wiring through the spare block costs more than 330 ps, so no arrangement of
those spares can serve this cone.

Fix: new cells at the flops
---------------------------

The script now adds the cells where the cone lies. Each changed flop gets a
new AO21x1 (LVT) on its own row, and a new BUFx4 beside place956 buffers the
retry step for them, so place956 gains one pin. Around each new cell the fill
and decap cells are taken out (155 in all), every other cell is LOCKED for
detailed_placement (the new cells moved by 0.5 um at most, no other cell
moved), and flow/final.tcl fills the gaps again (172 fill cells). 47 nets
lost their wires and were routed again. The detailed router needed six
passes (157, 36, 33, 1, 1 and then no violations), with no antenna
violation.

=============================== =================== ========================================
Cell                            Kind                Connections
=============================== =================== ========================================
eco_retry_step_buffer           BUFx4_ASAP7_75t_L   retry step (net956) to eco_retry_step
eco_window_gate_0 to _14        AO21x1_ASAP7_75t_L  A1 eco_retry_step, A2 read bit 66 + bit,
                                                    B frozen next state, Y to the flop's D
                                                    (net eco_window_next_0 to _14)
=============================== =================== ========================================

Cells added: these 16. Cells removed: none but fill. No gate became dead,
because each frozen next state still feeds its new gate. The spares stay
tied for a later ECO. build/eco/build/frl_bank/eco_cells.txt lists each new
cell with its place and nets, and the fill taken out.

The first run of this fix named each new gate after its output net, which
is legal in the database but not in Verilog. Every check that reads the
netlist stopped at once::

    ERROR equiv        0 of 1 items passed, 30 s
            error run: yosys exited with 1: .../layout/final.v:50650: ERROR: Cannot add cell `\eco_window_next_0' because a signal with the same name was already created at .../layout/final.v:16183.7-16183.24!

and the parasitics check missed 14 of those nets. Its timing was already
clean (slack 36 of 36). The gates are now eco_window_gate_N.

Results
-------

Figures of the frozen bank's whole sign-off run and of the ECO's (setup at
SS and hold at FF, both modes, extracted parasitics):

=========================== ================ ================
Figure                      Frozen           ECO
=========================== ================ ================
Setup slack                 +3.7 ps          +3.5 ps
Hold slack                  +6.2 ps          +6.7 ps
Synthesised cells           14,188           14,165
Cell area                   2,320.2 um2      2,321.6 um2
Wire length                 128,446 um       128,660 um
Power (estimate)            63.40 mW         63.40 mW
Router violations           0                0
Cells added, moved          none             16, none
=========================== ================ ================

The worst setup path is the frozen one in both runs (u_lane.stage_time[0]
to u_lane.elapsed[25]), which the ECO does not touch, and it lost 0.2 ps. The flow's own report after fill
reads +3.48 ps setup and +19.1 ps hold at SS.

The whole sign-off run of signoff/frl_bank_eco.toml passed, with the frozen
table kept to ports, pins, pin order, outline and placement::

    PASS  frozen       5 of 5 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS frl_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the limits file's outline and the ECO's own: at most 16 cells
added and none moved. A first pass of the configuration also excepted the
fill and the new cells under [frozen], and failed, because neither name
matches a change (``2 frozen.except names that match no change``). The frozen
check counts no fill cell as removed, since the new fill took the names of
the old, and it does not hold added cells to the frozen placement.

Not checked or left open
------------------------

- The passing run was made with ``--record``, which wrote 19 frl_bank_eco
  rows into runs/signoff.csv. Those rows were taken out again and are not
  part of this change, so the record check needs one run with ``--record``
  when the ECO lands (the rows are kept in
  build/eco/signoff/frl_bank_eco.record.csv).
- The top was not rebuilt on the ECO's bank views, so frl_top's own ECO
  sign-off and flat timing across both levels are still to run. Each of the
  four bank copies at the top takes the same patched views.
- eco/changed_cones.py was seen to fail on netlists whose registers differ;
  no netlist with an undecided cone was at hand to try that branch.
