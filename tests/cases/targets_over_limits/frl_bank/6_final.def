# A bank of ten standard cells, five of them SLVT, with a tap and a filler that are not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frl_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54216 170370 ) ;
COMPONENTS 13 ;
    - u_bucket0.u_macro fakeregfile_128x64 + FIXED ( 1296 129168 ) FN ;
    - cell0 NAND2xp33_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - cell1 NAND2xp33_ASAP7_75t_SL + PLACED ( 20000 2430 ) FS ;
    - cell2 INVx1_ASAP7_75t_SL + PLACED ( 20000 2700 ) N ;
    - cell3 INVx1_ASAP7_75t_SL + PLACED ( 20000 2970 ) FS ;
    - cell4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 20000 3240 ) N ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - cell6 BUFx2_ASAP7_75t_R + PLACED ( 22000 2430 ) FS ;
    - cell7 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2700 ) N ;
    - cell8 NOR2xp33_ASAP7_75t_L + PLACED ( 22000 2970 ) FS ;
    - cell9 INVx1_ASAP7_75t_R + PLACED ( 22000 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
END COMPONENTS
END DESIGN
