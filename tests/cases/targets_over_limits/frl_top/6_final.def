# The planned row of partitions with bank1 and bank2 moved 3.42 um apart, a channel of 14 um, and ten cells, one of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382860 202500 ) ;
COMPONENTS 15 ;
    - u_bank0 frl_bank + FIXED ( 12960 2160 ) N ;
    - u_bank1 frl_bank + FIXED ( 77756 2160 ) N ;
    - u_bank2 frl_bank + FIXED ( 145972 2160 ) N ;
    - u_bank3 frl_bank + FIXED ( 210768 2160 ) N ;
    - u_ack frl_ack + FIXED ( 275564 2160 ) N ;
    - cell0 NAND2xp33_ASAP7_75t_SL + PLACED ( 20000 180000 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 20000 180270 ) FS ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 20000 180540 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 20000 180810 ) FS ;
    - cell4 BUFx2_ASAP7_75t_R + PLACED ( 20000 181080 ) N ;
    - cell5 BUFx2_ASAP7_75t_R + PLACED ( 22000 180000 ) N ;
    - cell6 SDFHx1_ASAP7_75t_R + PLACED ( 22000 180270 ) FS ;
    - cell7 SDFHx1_ASAP7_75t_R + PLACED ( 22000 180540 ) N ;
    - cell8 NOR2xp33_ASAP7_75t_L + PLACED ( 22000 180810 ) FS ;
    - cell9 NOR2xp33_ASAP7_75t_L + PLACED ( 22000 181080 ) N ;
END COMPONENTS
END DESIGN
