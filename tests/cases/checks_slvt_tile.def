# Tile cells at the SLVT limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irl_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 12 ;
- u_a0 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_a1 NOR2xp33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_a2 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- u_a3 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- u_a4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_a5 SDFHx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
- u_a6 XOR2xp5_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
- u_a7 AND2x2_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 11000 1080 ) N ;
- decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
- u_mem fakeregfile_64x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS

END DESIGN
