Runs
====

==================== ======= ========= ====== ====== ======= ======== ====== ======== ===================
Run                  Commit  Stage     WNS ps TNS ps Hold ps Overflow DRC    Area um2 Record
==================== ======= ========= ====== ====== ======= ======== ====== ======== ===================
bank trial synthesis dcf9032 synthesis -28                                    1,962    Trial synthesis
ack trial synthesis  dcf9032 synthesis -130                                   4,956    Trial synthesis
top trial synthesis  dcf9032 synthesis -221                                   2,361    Trial synthesis
bank synthesis       dc03899 synthesis +1.4                                   1,887    Trial synthesis
ack synthesis        dc03899 synthesis +120                                   4,780    Trial synthesis
top synthesis        dc03899 synthesis +256                                   2,370    Trial synthesis
bank placement       dc03899 placement +0.1   0      -7.1    none            4,748    Trial placement
ack placement        dc03899 placement +7.5   0      -6.7    none            8,869    Trial placement
top placement        dc03899 placement +85    0      -8.6    none            57,318   Trial placement
bench and mutants    f679fae RTL bench                                                 Bench and mutants
bank sign-off        bcf6c36 signoff   +5.8   0      +6.6    0        7,315  4,900    First pass to GDS
ack sign-off         e9eaf3a signoff   -68.5  -5,070 -47.7   15,867   9,702  10,715   First pass to GDS
top sign-off         e9eaf3a signoff   -55.4  -209   -27.4   0        24,713 57,889   First pass to GDS
bank sign-off        a2e0b5c signoff   +3.7   0      +6.2    0        0      4,950    Closure
ack tree, gates      290d732 cts       +3.2   0      +9.8                             Closure
ack tree, chains     7b885b3 cts       +6.2   0      +9.2                    10,033   Closure
top trial            290d732 grt       -2.6   -2.6   +8.8                    58,292   Closure
ack grt, mem clocks  350c9e6 grt       +5.5   0      +10.0   none            10,050   Closure
ack route, clean     350c9e6 route                           6,267                    Closure
top trial, new tree  350c9e6 route     +1.9   0      +3.9    0               58,294   Closure
bank, clean signoff  350c9e6 signoff   +3.7   0      +6.2    0        0      4,950    Closure
bank ECO, clean      350c9e6 signoff   +3.5   0      +6.7    0        0      4,952    Closure
ack route, clean     350c9e6 route                           0                        Closure
ack sign-off, clean  350c9e6 signoff   -35.4  -613   +7.2    0        0      9,987    Closure
ack repair, clean    fbaeb3d repair    -23.4                                          Closure
ack grt, frozen      fbaeb3d grt       +33.0  0      +10.0   none                     Closure
top trial 3          e344128 signoff   +3.0   0      +2.1    0        0      58,264   Closure
flat, top trial 3    fbaeb3d flat      -30.5  -346   +2.1                             Closure
top ECO, trial 3     fbaeb3d signoff   +3.0   0      +2.1    0        0      58,264   Closure
bank, rebuild        6e34ad2 signoff   +3.7   0      +6.2    0        0      4,950    Closure
bank ECO, rebuild    6e34ad2 signoff   +3.5   0      +6.7    0        0      4,952    Closure
ack grt, kit guides  b700da0 grt       +33.0  0      +10.0   none                     Closure
ack grt, tight       23e8fcc grt       -67.2  -417   -35.7   none                     Closure
ack guides repaired  edb43c8 route     +23.4  0      +10.1   24,471                   Closure
ack route, pass 2    edb43c8 route                           3,917                    Closure
ack route, pass 3    edb43c8 route                           2,713                    Closure
ack route, frozen    502b0e8 route                           0                        Closure
ack repair, frozen   502b0e8 repair    +5.2   0      +6.9                             Closure
top trial, prov. ack 502b0e8 grt       -4.4   -5.5   -1.6    none                     Closure
bank, signoff 1.6d   502b0e8 signoff   +3.7   0      +6.2    0        0      4,950    Closure
ack sign-off, frozen 378da8c signoff   +5.2   0      +6.9    0        0      9,997    Closure
top route, frozen    4a798e1 route                           0                        Closure
top of record        4a798e1 signoff   +18.9  0      +4.7    0        0               Closure
flat, top of record  4a798e1 flat      +3.7   0      -2.3                             Closure
ack fix, attempt 2   4a798e1 fix                             2,199                    Closure
ack route, NDR kept  719cde1 drt pass                        755 @30%                 Closure
ack route, NDR off   719cde1 drt pass                        0                        Closure
ack fix, attempt 3   147e3c3 final     -27.8  -94.6          0                        Closure
ack fix, attempt 6   147e3c3 final     -15.3  -33.3          0                        Closure
ack fix, attempt 7   147e3c3 fix                             327                      Closure
ack fix, attempt 8   147e3c3 final     -7.3   -12.9          0                        Closure
ack sign-off, fix    147e3c3 signoff   -7.3   -12.9  -5.3    0        0      6,907    Closure
top hold margin 20   147e3c3 grt       -4.0          +4.5    none                     Closure
top input hold trial 147e3c3 repair    +5.9   0      +2.7    0                        Closure
flat, input hold     147e3c3 flat      +221.7 0      +2.7                             Closure
top, fixed ACK       147e3c3 signoff   -5.9   -95.5  +2.1    0        0               Closure
top ECO, fixed ACK   147e3c3 signoff   -5.9   -95.5  +2.1    0        0               Closure
flat, fixed ACK      147e3c3 flat      -2.5   -3.3   +2.6                             Closure
ack fix, 2 rounds    2fa224b fix       +14.7  0      +10.1   0                        Closure
ack sign-off, 2 rnds 2fa224b signoff   +14.7  0      +10.1   0        0      6,901    Closure
ack release          2fa224b release   +14.7  0      +10.1   0        0      6,901    Closure
top trial, set. mgn  2fa224b repair    +6.4   0      +3.3    0                        Closure
top, 2-round ACK     2fa224b signoff   +10.7  0      +2.3    0        0               Closure
top ECO, 2-round ACK 2fa224b signoff   +10.7  0      +2.3    0        0               Closure
flat, 2-round ACK    2fa224b flat      +3.7   0      +2.3                             Closure
flat ECO, 2-rnd ACK  2fa224b flat      +3.5   0      +2.3                             Closure
top release          2fa224b release   +10.7  0      +2.3    0        0               Closure
top ECO release      2fa224b release   +10.7  0      +2.3    0        0               Closure
bank, clean release  dc8007b signoff   +3.7   0      +6.2    0        0      4,950    Closure
bank ECO, clean rel. dc8007b signoff   +3.5   0      +6.7    0        0      4,952    Closure
ack route, clean rel dc8007b route                           0                        Closure
ack, clean release   dc8007b signoff   +14.7  0      +10.1   0        0      6,901    Closure
ack grid probe M5 x2 dc8007b drt pass                        11,166          Closure, router at 60%
top route, clean rel dc8007b route                           0                        Closure
top, clean release   dc8007b signoff   +10.7  0      +2.3    0        0               Closure
top ECO, clean rel.  dc8007b signoff   +10.7  0      +2.3    0        0               Closure
flat, clean release  dc8007b flat      +3.7   0      +2.3                             Closure
flat ECO, clean rel. dc8007b flat      +3.5   0      +2.3                             Closure
bench, new checks    4463440 RTL bench                                                 Bench and mutants
gatesim, new checks  a94e532 gatesim                                                   Bench and mutants
bench, forced cycles 60d06e1 RTL bench                                                 Bench and mutants
bench, ring reset    9605867 RTL bench                                                 Bench and mutants
gatesim, ring reset  9605867 gatesim                                                   Bench and mutants
bench, bucket writes c47a904 RTL bench                                                 Bench and mutants
bench, end request   c47a904 RTL bench                                                 Bench and mutants
bank, mended         1e4efe2 signoff   +12.3  0      +5.1    0        0      4,962    Closure
bank ECO, first      1e4efe2 signoff   -5.1   -5.1   +5.0    0        0      4,964    Closure
bank ECO, repair     cdb70f3 signoff   +5.0   0      +5.0    0        0      4,964    Closure
ack, assertion       cfbf172 signoff                                                   Closure, gatesim 0/24
ack release, mended  cdf6528 release   +14.7  0      +10.1   0        0      6,901    Closure
top at bumps, no M8  cfbf172 ir                                                        Closure, 4.79%
top, M8 over pins    3fe5817 signoff                 -3.5    0                        Closure, shorts
top release, bands   cdf6528 release   +15.6  0      -3.4    0        0               Closure
top ECO rel., bands  cdf6528 release   +15.6  0      -3.4    0        0               Closure
flat, bands          cdf6528 flat      +9.5   0      +3.7                             Closure
flat ECO, bands      cdf6528 flat      +5.0   0      +3.5                             Closure
top fix stage        56c1910 fix       +15.6  0      +8.0                             Closure, two pins
top release, fixed   56c1910 release   +15.6  0      +5.8    0        0               Closure
top ECO rel., fixed  56c1910 release   +15.6  0      +5.8    0        0               Closure
flat, fixed          56c1910 flat      +9.5   0      +3.7                             Closure
flat ECO, fixed      56c1910 flat      +5.0   0      +3.5                             Closure
bank, clean rel. 1.1 80bd13b signoff   +12.3  0      +5.1    0        0      4,962    Closure
bank ECO, clean 1.1  80bd13b signoff   +5.0   0      +5.0    0        0      4,964    Closure
ack route, clean 1.1 80bd13b route                           0                        Closure
ack, clean rel. 1.1  80bd13b signoff   +14.7  0      +10.1   0        0      6,901    Closure
top route, clean 1.1 80bd13b route                           0                        Closure
top, clean rel. 1.1  80bd13b signoff   +15.6  0      +5.8    0        0               Closure
top ECO, clean 1.1   80bd13b signoff   +15.6  0      +5.8    0        0               Closure
flat, clean rel. 1.1 80bd13b flat      +9.5   0      +3.7                             Closure
flat ECO, clean 1.1  80bd13b flat      +5.0   0      +3.5                             Closure
bench, result edge   162708d RTL bench                                                 Bench and mutants
bank, clean 162708d  162708d signoff   +12.3  0      +5.1    0        0      4,962    Bench and mutants
bank ECO, 162708d    162708d signoff   +5.0   0      +5.0    0        0      4,964    Bench and mutants
==================== ======= ========= ====== ====== ======= ======== ====== ======== ===================

Synthesis rows have ideal clocks and no wires; area there is standard cells
alone. Placement rows have ideal clocks and placement parasitics; the top's
area includes the partition abstracts. DRC is not run before routing.
Sign-off rows are whole sign-off runs: WNS is setup at SS and hold at FF, in
both modes, with extracted parasitics; overflow there is the detailed
router's violation count; DRC counts the deck's markers; area is cells and
memories.
Route rows give the timing of the guides at SS (hold at FF) and, under
overflow, the detailed router's violations after the pass named in the
record; the row "ack guides repaired" counts after the first pass, "ack
route, pass 2" and "pass 3" after the second and the third.
The rows "ack route, NDR kept" and "NDR off" are one pass of the detailed
router on the unchanged repaired ACK database (build of 4a798e1), with and
without the tree's non-default rules; "@30%" counts a third of the way
through the pass. The rows "ack fix, attempt 3" to "attempt 7" and "top
hold margin 20" ran earlier versions of flow/fix.tcl and of the top's hold
margin, each described in runs/closure.rst; 147e3c3 holds the versions
of the eighth attempt and of the input hold trial.
The rows at dc8007b come from the clean make signoff of release 1.0 and a
probe beside it (runs/closure.rst, "Clean make signoff of release 1.0");
"ack route, clean rel" and "top route, clean rel" count the router's
violations after its last pass; the excerpt of the run is
runs/clean_release_1.0.txt.
The row "bench, end request" ran the bench of c47a904 on a merge with the
RTL of 2cd004d.
The rows at 80bd13b come from the clean make signoff of release 1.1
(runs/closure.rst, "Clean make signoff of release 1.1"), whose stages ran
in earlier sittings on inputs whose content equals 80bd13b's; the route
rows count the router's violations after its last pass, and the excerpt
of the run is runs/clean_release_1.1.txt.
