Trial placement
======== ================= ===== ======== === ========= ======== ====== ===============
Level    Die (um)          Util. WNS (ps) TNS Hold (ps) Overflow Cells  Cell area (um2)
======== ================= ===== ======== === ========= ======== ====== ===============
frl_bank 54.216 x 170.370  54.0% +0.1     0   -7.1      none     15,130 4,748
frl_ack  102.276 x 170.370 52.0% +7.5     0   -6.7      none     25,426 8,869
frl_top  382.860 x 202.500 76%   +85.0    0   -8.6      none     21,389 57,318
======== ================= ===== ======== === ========= ======== ====== ===============

Utilisation is the floorplan's target for the partitions (cells and macros
over the core). The top's figure counts the five partition abstracts as
macros. Cells include taps and repair buffers. Hold is with ideal clocks and
is left to repair after the clock tree. Overflow is the placer's estimate at
the end of global placement.

The worst setup paths are register to register in all three levels:

========= ======= =========================================================
Level     Slack   Path
========= ======= =========================================================
frl_bank  +0.1 ps profile_read_entry (B4) into the B5 middle partial product
frl_ack   +7.5 ps the job select into the stored second header beat
frl_top   +85 ps  the verdict queue head into the job output register
========= ======= =========================================================

Floorplan
---------

The partitions' outlines come from their synthesised cell area and the
utilisation targets (54% bank, 52% ACK), 170.37 um tall to fit the macro
column of the bank (four fakeregfile_128x64 of 33.6 um and the profile
macro). At the top the five partitions stand in one row from x = 12.96 um,
bank0 to bank3 and then the ACK partition, with channels of 10.58 um. The
north strip is 27.8 um, sized by the placer's count of 504 horizontal
wires at the worst cut (18.2 tracks a um on M2, M4 and M6). The die is
382.86 x 202.5 um, an aspect of 1.89.

Pictures: frl_bank_place.png, frl_ack_place.png, frl_top_place.png.

Not run here: clock trees, routing and sign-off beyond the early checks.
