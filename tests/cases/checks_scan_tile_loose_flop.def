# Tile scan chains, one scan flop left off them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irl_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 27000 ) ;

COMPONENTS 26 ;
- cb_core BUFx2_ASAP7_75t_R + PLACED ( 20000 13500 ) N ;
- c0_f0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 24000 ) N ;
- c0_f1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 20000 ) N ;
- c0_l0 DLLx1_ASAP7_75t_R + PLACED ( 8000 18000 ) N ;
- c0_f2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 14000 ) N ;
- c0_l1 DLLx1_ASAP7_75t_R + PLACED ( 8000 12000 ) N ;
- sb1 BUFx2_ASAP7_75t_R + PLACED ( 15000 25000 ) N ;
- c1_f0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 22000 ) N ;
- c1_f1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 18000 ) N ;
- c1_f2 SDFHx1_ASAP7_75t_R + PLACED ( 15000 14000 ) N ;
- c1_l0 DLLx1_ASAP7_75t_R + PLACED ( 15000 12000 ) N ;
- c2_f0 SDFHx1_ASAP7_75t_R + PLACED ( 25000 24000 ) N ;
- c2_i0 INVx1_ASAP7_75t_R + PLACED ( 25000 22000 ) N ;
- c2_f1 SDFHx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
- c2_f2 SDFHx1_ASAP7_75t_R + PLACED ( 25000 16000 ) N ;
- c2_l0 DLLx1_ASAP7_75t_R + PLACED ( 25000 14000 ) N ;
- c3_f0 SDFHx1_ASAP7_75t_R + PLACED ( 35000 24000 ) N ;
- c3_l0 DLLx1_ASAP7_75t_R + PLACED ( 35000 22000 ) N ;
- c3_f1 SDFHx1_ASAP7_75t_R + PLACED ( 35000 20000 ) N ;
- c3_f2 SDFHx1_ASAP7_75t_R + PLACED ( 35000 16000 ) N ;
- c3_l1 DLLx1_ASAP7_75t_R + PLACED ( 35000 14000 ) N ;
- u_spare SDFHx1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
- u_hold_sync.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
- u_hold_sync.stage2 DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 5000 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS

PINS 11 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 14000 27000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 15000 27000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 16000 27000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 17000 27000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 18000 27000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 19000 27000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 20000 27000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 21000 27000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 22000 27000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 23000 27000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 24000 27000 ) N ;
END PINS

NETS 29 ;
- scan_in[0] ( PIN scan_in[0] ) ( c0_f0 SI ) ;
- c0_n0 ( c0_f0 QN ) ( c0_f1 SI ) ( c0_f1 D ) ;
- c0_n1 ( c0_f1 QN ) ( c0_l0 D ) ;
- c0_n2 ( c0_l0 Q ) ( c0_f2 SI ) ;
- c0_n3 ( c0_f2 QN ) ( c0_l1 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( c0_l1 Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( sb1 A ) ;
- c1_n0 ( sb1 Y ) ( c1_f0 SI ) ;
- c1_n1 ( c1_f0 QN ) ( c1_f1 SI ) ( u_hold_sync.stage1 D ) ;
- c1_n2 ( c1_f1 QN ) ( c1_f2 SI ) ;
- c1_n3 ( c1_f2 QN ) ( c1_l0 D ) ;
- scan_out[1] ( PIN scan_out[1] ) ( c1_l0 Q ) ;
- scan_in[2] ( PIN scan_in[2] ) ( c2_f0 SI ) ;
- c2_n0 ( c2_f0 QN ) ( c2_i0 A ) ;
- c2_n1 ( c2_i0 Y ) ( c2_f1 SI ) ;
- c2_n2 ( c2_f1 QN ) ( c2_f2 SI ) ;
- c2_n3 ( c2_f2 QN ) ( c2_l0 D ) ;
- scan_out[2] ( PIN scan_out[2] ) ( c2_l0 Q ) ;
- scan_in[3] ( PIN scan_in[3] ) ( c3_f0 SI ) ;
- c3_n0 ( c3_f0 QN ) ( c3_l0 D ) ;
- c3_n1 ( c3_l0 Q ) ( c3_f1 SI ) ;
- c3_n2 ( c3_f1 QN ) ( c3_f2 SI ) ;
- c3_n3 ( c3_f2 QN ) ( c3_l1 D ) ;
- scan_out[3] ( PIN scan_out[3] ) ( c3_l1 Q ) ;
- sync_mid ( u_hold_sync.stage1 QN ) ( u_hold_sync.stage2 D ) ;
- core_clk ( PIN core_clk ) ( cb_core A ) ;
- clk_core ( cb_core Y ) ( c0_f0 CLK ) ( c0_f1 CLK ) ( c0_l0 CLK ) ( c1_f0 CLK ) ( c1_f1 CLK ) ( c1_f2 CLK )
  ( c1_l0 CLK ) ( c2_f0 CLK ) ( c2_f1 CLK ) ( c2_f2 CLK ) ( c2_l0 CLK ) ( c3_f1 CLK ) ( c3_f2 CLK )
  ( c3_l1 CLK ) ( u_hold_sync.stage1 CLK ) ( u_hold_sync.stage2 CLK ) ( u_spare CLK ) ;
- ring_clk ( PIN ring_clk ) ( c0_f2 CLK ) ( c0_l1 CLK ) ( c3_f0 CLK ) ( c3_l0 CLK ) ;
- scan_en ( PIN scan_en ) ( c0_f0 SE ) ( c0_f1 SE ) ( c0_f2 SE ) ( c1_f0 SE ) ( c1_f1 SE ) ( c1_f2 SE )
  ( c2_f0 SE ) ( c2_f1 SE ) ( c2_f2 SE ) ( c3_f0 SE ) ( c3_f1 SE ) ( c3_f2 SE ) ;
END NETS

END DESIGN
