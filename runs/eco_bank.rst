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
lost their wires and were routed again. The detailed router needed four
passes (157 violations after the first, none after the last), with no
antenna violation.

=============================== =================== ========================================
Cell                            Kind                Connections
=============================== =================== ========================================
eco_retry_step_buffer           BUFx4_ASAP7_75t_L   retry step (net956) to eco_retry_step
eco_window_next_0 to _14        AO21x1_ASAP7_75t_L  A1 eco_retry_step, A2 read bit 66 + bit,
                                                    B frozen next state, Y the flop's D
=============================== =================== ========================================

Cells added: these 16. Cells removed: none but fill. No gate became dead,
because each frozen next state still feeds its new gate. The spares stay
tied for a later ECO. build/eco/build/frl_bank/eco_cells.txt lists each new
cell with its place and nets, and the fill taken out.

RESULTS_TABLE
