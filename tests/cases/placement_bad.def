# Placement check case: an unmirrored left macro, a request pin on the east edge, a cell
# in a macro keep-out, a station cell outside its region and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leveret ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1771 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- g_slice\[0\].u_slice.u_sram_left.u_macro fakeram7_128x64 + FIXED ( 10000 2160 ) N ;
- g_slice\[0\].u_slice.u_sram_right.u_macro fakeram7_128x64 + FIXED ( 48720 2160 ) N ;
- g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 40000 ) N ;
- u_writer.slot_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27000 5000 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 3000 30000 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 10000 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 7000 30000 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 3000 54000 ) N ;
END COMPONENTS
PINS 4 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 100000 26000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 100000 30000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 30000 0 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 50000 60000 ) N ;
END PINS
NETS 4 ;
- req_valid ( PIN req_valid ) ( hold1 A ) ;
- res_valid ( PIN res_valid ) ;
- clk ( PIN clk ) ( g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ CLK ) ( u_writer.slot_q$_DFF_P_ CLK ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
END NETS
REGIONS 5 ;
- west_ports ( 2160 25000 ) ( 4320 35000 ) + TYPE FENCE ;
- root_table ( 2160 2160 ) ( 6480 25000 ) ( 2160 35000 ) ( 6480 52000 ) ( 4320 25000 ) ( 6480 35000 ) + TYPE FENCE ;
- root_encoder ( 6480 2160 ) ( 8000 57840 ) + TYPE FENCE ;
- writer ( 2160 52000 ) ( 6480 57840 ) + TYPE FENCE ;
- slice_0 ( 28720 2160 ) ( 46720 23760 ) + TYPE FENCE ;
END REGIONS
GROUPS 5 ;
- west_ports hold1 + REGION west_ports ;
- root_table hold2 + REGION root_table ;
- root_encoder hold3 + REGION root_encoder ;
- writer hold4 + REGION writer ;
- slice_0 g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ + REGION slice_0 ;
END GROUPS
END DESIGN
