# An ACK partition of ten standard cells, two of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frl_ack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102276 170370 ) ;
COMPONENTS 11 ;
    - u_first_memory.u_macro fakeram7_64x256 + FIXED ( 70000 2160 ) N ;
    - cell0 NAND2xp33_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - cell1 INVx1_ASAP7_75t_SL + PLACED ( 20000 2430 ) FS ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 20000 2700 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 20000 2970 ) FS ;
    - cell4 BUFx2_ASAP7_75t_R + PLACED ( 20000 3240 ) N ;
    - cell5 BUFx2_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - cell6 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2430 ) FS ;
    - cell7 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2700 ) N ;
    - cell8 NOR2xp33_ASAP7_75t_L + PLACED ( 22000 2970 ) FS ;
    - cell9 NOR2xp33_ASAP7_75t_L + PLACED ( 22000 3240 ) N ;
END COMPONENTS
END DESIGN
