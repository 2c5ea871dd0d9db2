# Made from build/frl_bank/2_place.def by keeping its header, macros, pins and blockages,
# with u_bucket2.u_macro turned from FN to N, so that its pins face the west edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frl_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 170370 ) ;
COMPONENTS 6 ;
    - u_bucket0.u_macro fakeregfile_128x64 + FIXED ( 1296 129168 ) FN ;
    - u_bucket1.u_macro fakeregfile_128x64 + FIXED ( 1296 95568 ) FN ;
    - u_bucket2.u_macro fakeregfile_128x64 + FIXED ( 1296 61968 ) N ;
    - u_bucket3.u_macro fakeregfile_128x64 + FIXED ( 1296 28368 ) FN ;
    - u_profile.u_macro fakeregfile_32x46 + FIXED ( 1296 9408 ) FN ;
    - u_tarpit.u_macro fakeram_256x128 + FIXED ( 37152 53568 ) N ;
END COMPONENTS
PINS 212 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -26460 -144 ) ( 26460 144 )
        + LAYER M6 ( -26460 -4464 ) ( 26460 -4176 )
        + LAYER M6 ( -26460 -8784 ) ( 26460 -8496 )
        + LAYER M6 ( -26460 -13104 ) ( 26460 -12816 )
        + LAYER M6 ( -26460 -17424 ) ( 26460 -17136 )
        + LAYER M6 ( -26460 -21744 ) ( 26460 -21456 )
        + LAYER M6 ( -26460 -26064 ) ( 26460 -25776 )
        + LAYER M6 ( -26460 -30384 ) ( 26460 -30096 )
        + LAYER M6 ( -26460 -34704 ) ( 26460 -34416 )
        + LAYER M6 ( -26460 -39024 ) ( 26460 -38736 )
        + LAYER M6 ( -26460 -43344 ) ( 26460 -43056 )
        + LAYER M6 ( -26460 -47664 ) ( 26460 -47376 )
        + LAYER M6 ( -26460 -51984 ) ( 26460 -51696 )
        + LAYER M6 ( -26460 -56304 ) ( 26460 -56016 )
        + LAYER M6 ( -26460 -60624 ) ( 26460 -60336 )
        + LAYER M6 ( -26460 -64944 ) ( 26460 -64656 )
        + LAYER M6 ( -26460 -69264 ) ( 26460 -68976 )
        + LAYER M6 ( -26460 -73584 ) ( 26460 -73296 )
        + LAYER M6 ( -26460 -77904 ) ( 26460 -77616 )
        + LAYER M6 ( -26460 -82224 ) ( 26460 -81936 )
        + LAYER M6 ( -26460 -86544 ) ( 26460 -86256 )
        + LAYER M6 ( -26460 -90864 ) ( 26460 -90576 )
        + LAYER M6 ( -26460 -95184 ) ( 26460 -94896 )
        + LAYER M6 ( -26460 -99504 ) ( 26460 -99216 )
        + LAYER M6 ( -26460 -103824 ) ( 26460 -103536 )
        + LAYER M6 ( -26460 -108144 ) ( 26460 -107856 )
        + LAYER M6 ( -26460 -112464 ) ( 26460 -112176 )
        + LAYER M6 ( -26460 -116784 ) ( 26460 -116496 )
        + LAYER M6 ( -26460 -121104 ) ( 26460 -120816 )
        + LAYER M6 ( -26460 -125424 ) ( 26460 -125136 )
        + LAYER M6 ( -26460 -129744 ) ( 26460 -129456 )
        + LAYER M6 ( -26460 -134064 ) ( 26460 -133776 )
        + LAYER M6 ( -26460 -138384 ) ( 26460 -138096 )
        + LAYER M6 ( -26460 -142704 ) ( 26460 -142416 )
        + LAYER M6 ( -26460 -147024 ) ( 26460 -146736 )
        + LAYER M6 ( -26460 -151344 ) ( 26460 -151056 )
        + LAYER M6 ( -26460 -155664 ) ( 26460 -155376 )
        + LAYER M6 ( -26460 -159984 ) ( 26460 -159696 )
        + LAYER M6 ( -26460 -164304 ) ( 26460 -164016 )
        + FIXED ( 27540 166137 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -26460 -144 ) ( 26460 144 )
        + LAYER M6 ( -26460 -4464 ) ( 26460 -4176 )
        + LAYER M6 ( -26460 -8784 ) ( 26460 -8496 )
        + LAYER M6 ( -26460 -13104 ) ( 26460 -12816 )
        + LAYER M6 ( -26460 -17424 ) ( 26460 -17136 )
        + LAYER M6 ( -26460 -21744 ) ( 26460 -21456 )
        + LAYER M6 ( -26460 -26064 ) ( 26460 -25776 )
        + LAYER M6 ( -26460 -30384 ) ( 26460 -30096 )
        + LAYER M6 ( -26460 -34704 ) ( 26460 -34416 )
        + LAYER M6 ( -26460 -39024 ) ( 26460 -38736 )
        + LAYER M6 ( -26460 -43344 ) ( 26460 -43056 )
        + LAYER M6 ( -26460 -47664 ) ( 26460 -47376 )
        + LAYER M6 ( -26460 -51984 ) ( 26460 -51696 )
        + LAYER M6 ( -26460 -56304 ) ( 26460 -56016 )
        + LAYER M6 ( -26460 -60624 ) ( 26460 -60336 )
        + LAYER M6 ( -26460 -64944 ) ( 26460 -64656 )
        + LAYER M6 ( -26460 -69264 ) ( 26460 -68976 )
        + LAYER M6 ( -26460 -73584 ) ( 26460 -73296 )
        + LAYER M6 ( -26460 -77904 ) ( 26460 -77616 )
        + LAYER M6 ( -26460 -82224 ) ( 26460 -81936 )
        + LAYER M6 ( -26460 -86544 ) ( 26460 -86256 )
        + LAYER M6 ( -26460 -90864 ) ( 26460 -90576 )
        + LAYER M6 ( -26460 -95184 ) ( 26460 -94896 )
        + LAYER M6 ( -26460 -99504 ) ( 26460 -99216 )
        + LAYER M6 ( -26460 -103824 ) ( 26460 -103536 )
        + LAYER M6 ( -26460 -108144 ) ( 26460 -107856 )
        + LAYER M6 ( -26460 -112464 ) ( 26460 -112176 )
        + LAYER M6 ( -26460 -116784 ) ( 26460 -116496 )
        + LAYER M6 ( -26460 -121104 ) ( 26460 -120816 )
        + LAYER M6 ( -26460 -125424 ) ( 26460 -125136 )
        + LAYER M6 ( -26460 -129744 ) ( 26460 -129456 )
        + LAYER M6 ( -26460 -134064 ) ( 26460 -133776 )
        + LAYER M6 ( -26460 -138384 ) ( 26460 -138096 )
        + LAYER M6 ( -26460 -142704 ) ( 26460 -142416 )
        + LAYER M6 ( -26460 -147024 ) ( 26460 -146736 )
        + LAYER M6 ( -26460 -151344 ) ( 26460 -151056 )
        + LAYER M6 ( -26460 -155664 ) ( 26460 -155376 )
        + LAYER M6 ( -26460 -159984 ) ( 26460 -159696 )
        + LAYER M6 ( -26460 -164304 ) ( 26460 -164016 )
        + FIXED ( 27540 165753 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45660 170328 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34428 170328 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20700 170328 ) N ;
    - req_data[10] + NET req_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25596 170328 ) N ;
    - req_data[11] + NET req_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25884 170328 ) N ;
    - req_data[12] + NET req_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26076 170328 ) N ;
    - req_data[13] + NET req_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25788 170328 ) N ;
    - req_data[14] + NET req_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26268 170328 ) N ;
    - req_data[15] + NET req_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26556 170328 ) N ;
    - req_data[16] + NET req_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27036 170328 ) N ;
    - req_data[17] + NET req_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44796 170328 ) N ;
    - req_data[18] + NET req_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37788 170328 ) N ;
    - req_data[19] + NET req_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36540 170328 ) N ;
    - req_data[1] + NET req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20604 170328 ) N ;
    - req_data[20] + NET req_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32508 170328 ) N ;
    - req_data[21] + NET req_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31644 170328 ) N ;
    - req_data[22] + NET req_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32028 170328 ) N ;
    - req_data[23] + NET req_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33372 170328 ) N ;
    - req_data[24] + NET req_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29052 170328 ) N ;
    - req_data[25] + NET req_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41052 170328 ) N ;
    - req_data[26] + NET req_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37116 170328 ) N ;
    - req_data[27] + NET req_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39420 170328 ) N ;
    - req_data[28] + NET req_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39132 170328 ) N ;
    - req_data[29] + NET req_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37212 170328 ) N ;
    - req_data[2] + NET req_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20028 170328 ) N ;
    - req_data[30] + NET req_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38940 170328 ) N ;
    - req_data[31] + NET req_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34812 170328 ) N ;
    - req_data[32] + NET req_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39324 170328 ) N ;
    - req_data[33] + NET req_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39996 170328 ) N ;
    - req_data[34] + NET req_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40188 170328 ) N ;
    - req_data[35] + NET req_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37692 170328 ) N ;
    - req_data[36] + NET req_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30300 170328 ) N ;
    - req_data[37] + NET req_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40668 170328 ) N ;
    - req_data[38] + NET req_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37500 170328 ) N ;
    - req_data[39] + NET req_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36828 170328 ) N ;
    - req_data[3] + NET req_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20316 170328 ) N ;
    - req_data[40] + NET req_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37596 170328 ) N ;
    - req_data[41] + NET req_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37404 170328 ) N ;
    - req_data[42] + NET req_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36636 170328 ) N ;
    - req_data[43] + NET req_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37980 170328 ) N ;
    - req_data[44] + NET req_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37020 170328 ) N ;
    - req_data[45] + NET req_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37308 170328 ) N ;
    - req_data[46] + NET req_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34908 170328 ) N ;
    - req_data[47] + NET req_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36732 170328 ) N ;
    - req_data[48] + NET req_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36348 170328 ) N ;
    - req_data[49] + NET req_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30492 170328 ) N ;
    - req_data[4] + NET req_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20124 170328 ) N ;
    - req_data[50] + NET req_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36924 170328 ) N ;
    - req_data[51] + NET req_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31740 170328 ) N ;
    - req_data[52] + NET req_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24828 170328 ) N ;
    - req_data[53] + NET req_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26940 170328 ) N ;
    - req_data[54] + NET req_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26460 170328 ) N ;
    - req_data[55] + NET req_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14652 170328 ) N ;
    - req_data[56] + NET req_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16860 170328 ) N ;
    - req_data[57] + NET req_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26748 170328 ) N ;
    - req_data[58] + NET req_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26172 170328 ) N ;
    - req_data[59] + NET req_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27132 170328 ) N ;
    - req_data[5] + NET req_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20508 170328 ) N ;
    - req_data[60] + NET req_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30396 170328 ) N ;
    - req_data[61] + NET req_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31260 170328 ) N ;
    - req_data[62] + NET req_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30876 170328 ) N ;
    - req_data[63] + NET req_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27612 170328 ) N ;
    - req_data[64] + NET req_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31164 170328 ) N ;
    - req_data[65] + NET req_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32412 170328 ) N ;
    - req_data[66] + NET req_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31932 170328 ) N ;
    - req_data[67] + NET req_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32220 170328 ) N ;
    - req_data[68] + NET req_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31452 170328 ) N ;
    - req_data[69] + NET req_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31836 170328 ) N ;
    - req_data[6] + NET req_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20412 170328 ) N ;
    - req_data[70] + NET req_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24924 170328 ) N ;
    - req_data[71] + NET req_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27516 170328 ) N ;
    - req_data[72] + NET req_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24540 170328 ) N ;
    - req_data[73] + NET req_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26652 170328 ) N ;
    - req_data[74] + NET req_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25116 170328 ) N ;
    - req_data[75] + NET req_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25020 170328 ) N ;
    - req_data[76] + NET req_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25404 170328 ) N ;
    - req_data[77] + NET req_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31068 170328 ) N ;
    - req_data[78] + NET req_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27228 170328 ) N ;
    - req_data[79] + NET req_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24444 170328 ) N ;
    - req_data[7] + NET req_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20220 170328 ) N ;
    - req_data[80] + NET req_data[80] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25980 170328 ) N ;
    - req_data[81] + NET req_data[81] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31356 170328 ) N ;
    - req_data[82] + NET req_data[82] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 170328 ) N ;
    - req_data[83] + NET req_data[83] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29916 170328 ) N ;
    - req_data[84] + NET req_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26844 170328 ) N ;
    - req_data[85] + NET req_data[85] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27420 170328 ) N ;
    - req_data[86] + NET req_data[86] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32124 170328 ) N ;
    - req_data[87] + NET req_data[87] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32316 170328 ) N ;
    - req_data[88] + NET req_data[88] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30588 170328 ) N ;
    - req_data[89] + NET req_data[89] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31548 170328 ) N ;
    - req_data[8] + NET req_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19932 170328 ) N ;
    - req_data[90] + NET req_data[90] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 26364 170328 ) N ;
    - req_data[9] + NET req_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23964 170328 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21852 170328 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21660 170328 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 168588 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 168108 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 167628 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 167148 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 166668 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 166188 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 165708 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 165228 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 169068 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 168588 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 168108 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 167628 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 167148 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 166668 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 166188 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 165708 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 165228 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 54888 169068 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24252 170328 ) N ;
    - rsp_data[10] + NET rsp_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38076 170328 ) N ;
    - rsp_data[11] + NET rsp_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41436 170328 ) N ;
    - rsp_data[12] + NET rsp_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42876 170328 ) N ;
    - rsp_data[13] + NET rsp_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36060 170328 ) N ;
    - rsp_data[14] + NET rsp_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37884 170328 ) N ;
    - rsp_data[15] + NET rsp_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38844 170328 ) N ;
    - rsp_data[16] + NET rsp_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41532 170328 ) N ;
    - rsp_data[17] + NET rsp_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39900 170328 ) N ;
    - rsp_data[18] + NET rsp_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41628 170328 ) N ;
    - rsp_data[19] + NET rsp_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35772 170328 ) N ;
    - rsp_data[1] + NET rsp_data[1]2099 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24156 170328 ) N ;
    - rsp_data[20] + NET rsp_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35868 170328 ) N ;
    - rsp_data[21] + NET rsp_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42684 170328 ) N ;
    - rsp_data[22] + NET rsp_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36252 170328 ) N ;
    - rsp_data[23] + NET rsp_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39708 170328 ) N ;
    - rsp_data[24] + NET rsp_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40092 170328 ) N ;
    - rsp_data[25] + NET rsp_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40284 170328 ) N ;
    - rsp_data[26] + NET rsp_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40380 170328 ) N ;
    - rsp_data[27] + NET rsp_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42972 170328 ) N ;
    - rsp_data[28] + NET rsp_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35964 170328 ) N ;
    - rsp_data[29] + NET rsp_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42204 170328 ) N ;
    - rsp_data[2] + NET rsp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30972 170328 ) N ;
    - rsp_data[30] + NET rsp_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40476 170328 ) N ;
    - rsp_data[31] + NET rsp_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40572 170328 ) N ;
    - rsp_data[32] + NET rsp_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43068 170328 ) N ;
    - rsp_data[33] + NET rsp_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43644 170328 ) N ;
    - rsp_data[34] + NET rsp_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42012 170328 ) N ;
    - rsp_data[35] + NET rsp_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43164 170328 ) N ;
    - rsp_data[36] + NET rsp_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43260 170328 ) N ;
    - rsp_data[37] + NET rsp_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42492 170328 ) N ;
    - rsp_data[38] + NET rsp_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43356 170328 ) N ;
    - rsp_data[39] + NET rsp_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43932 170328 ) N ;
    - rsp_data[3] + NET rsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30780 170328 ) N ;
    - rsp_data[40] + NET rsp_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40764 170328 ) N ;
    - rsp_data[41] + NET rsp_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40860 170328 ) N ;
    - rsp_data[42] + NET rsp_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42108 170328 ) N ;
    - rsp_data[43] + NET rsp_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42588 170328 ) N ;
    - rsp_data[44] + NET rsp_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43740 170328 ) N ;
    - rsp_data[45] + NET rsp_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39036 170328 ) N ;
    - rsp_data[46] + NET rsp_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44220 170328 ) N ;
    - rsp_data[47] + NET rsp_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40956 170328 ) N ;
    - rsp_data[48] + NET rsp_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41724 170328 ) N ;
    - rsp_data[49] + NET rsp_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38748 170328 ) N ;
    - rsp_data[4] + NET rsp_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30684 170328 ) N ;
    - rsp_data[50] + NET rsp_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34716 170328 ) N ;
    - rsp_data[51] + NET rsp_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44604 170328 ) N ;
    - rsp_data[52] + NET rsp_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34524 170328 ) N ;
    - rsp_data[53] + NET rsp_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35676 170328 ) N ;
    - rsp_data[54] + NET rsp_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44124 170328 ) N ;
    - rsp_data[55] + NET rsp_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34620 170328 ) N ;
    - rsp_data[56] + NET rsp_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35100 170328 ) N ;
    - rsp_data[57] + NET rsp_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38172 170328 ) N ;
    - rsp_data[58] + NET rsp_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42300 170328 ) N ;
    - rsp_data[59] + NET rsp_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44316 170328 ) N ;
    - rsp_data[5] + NET rsp_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38268 170328 ) N ;
    - rsp_data[60] + NET rsp_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44700 170328 ) N ;
    - rsp_data[61] + NET rsp_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41148 170328 ) N ;
    - rsp_data[62] + NET rsp_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38652 170328 ) N ;
    - rsp_data[63] + NET rsp_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38364 170328 ) N ;
    - rsp_data[64] + NET rsp_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39228 170328 ) N ;
    - rsp_data[65] + NET rsp_data[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35004 170328 ) N ;
    - rsp_data[66] + NET rsp_data[66] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38460 170328 ) N ;
    - rsp_data[67] + NET rsp_data[67] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41820 170328 ) N ;
    - rsp_data[68] + NET rsp_data[68] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42396 170328 ) N ;
    - rsp_data[69] + NET rsp_data[69] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44028 170328 ) N ;
    - rsp_data[6] + NET rsp_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42780 170328 ) N ;
    - rsp_data[70] + NET rsp_data[70] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35292 170328 ) N ;
    - rsp_data[71] + NET rsp_data[71] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44412 170328 ) N ;
    - rsp_data[72] + NET rsp_data[72] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43836 170328 ) N ;
    - rsp_data[73] + NET rsp_data[73] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44508 170328 ) N ;
    - rsp_data[74] + NET rsp_data[74] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43452 170328 ) N ;
    - rsp_data[75] + NET rsp_data[75] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43548 170328 ) N ;
    - rsp_data[76] + NET rsp_data[76] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39804 170328 ) N ;
    - rsp_data[77] + NET rsp_data[77] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41244 170328 ) N ;
    - rsp_data[78] + NET rsp_data[78] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35580 170328 ) N ;
    - rsp_data[79] + NET rsp_data[79] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35196 170328 ) N ;
    - rsp_data[7] + NET rsp_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36156 170328 ) N ;
    - rsp_data[80] + NET rsp_data[80] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41340 170328 ) N ;
    - rsp_data[81] + NET rsp_data[81] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41916 170328 ) N ;
    - rsp_data[82] + NET rsp_data[82] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35388 170328 ) N ;
    - rsp_data[83] + NET rsp_data[83] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39516 170328 ) N ;
    - rsp_data[84] + NET rsp_data[84] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35484 170328 ) N ;
    - rsp_data[8] + NET rsp_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38556 170328 ) N ;
    - rsp_data[9] + NET rsp_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39612 170328 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24348 170328 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23100 170328 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36444 170328 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46236 170328 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53916 170328 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53820 170328 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53724 170328 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53628 170328 ) N ;
    - scan_out[0] + NET _01141_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12732 170328 ) N ;
    - scan_out[1] + NET _02623_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11388 170328 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11292 170328 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11100 170328 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT + COMPONENT u_profile.u_macro RECT ( 216 8328 ) ( 8456 27288 ) ;
    - PLACEMENT + COMPONENT u_bucket3.u_macro RECT ( 216 27288 ) ( 10736 63048 ) ;
    - PLACEMENT + COMPONENT u_bucket2.u_macro RECT ( 216 60888 ) ( 10736 96648 ) ;
    - PLACEMENT + COMPONENT u_bucket1.u_macro RECT ( 216 94488 ) ( 10736 130248 ) ;
    - PLACEMENT + COMPONENT u_bucket0.u_macro RECT ( 216 128088 ) ( 10736 163848 ) ;
    - PLACEMENT + COMPONENT u_tarpit.u_macro RECT ( 36072 52488 ) ( 54952 138648 ) ;
END BLOCKAGES
END DESIGN
