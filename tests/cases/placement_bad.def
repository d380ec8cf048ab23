# Placement check case: an unmirrored left macro, a request pin on the east edge, a cell
# in a macro keep-out, a station cell outside its region and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leveret ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 4 ;
- g_slice\[0\].u_slice.u_sram_left.u_macro fakeram7_128x64 + FIXED ( 10000 2160 ) N ;
- g_slice\[0\].u_slice.u_sram_right.u_macro fakeram7_128x64 + FIXED ( 48720 2160 ) N ;
- g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 40000 ) N ;
- u_writer.slot_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27000 5000 ) N ;
END COMPONENTS
PINS 2 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 100000 30000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 100000 30000 ) N ;
END PINS
NETS 2 ;
- req_valid ( PIN req_valid ) ( g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ D ) ;
- res_valid ( PIN res_valid ) ;
END NETS
REGIONS 1 ;
- slice_0 ( 28720 2160 ) ( 46720 23760 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
- slice_0 g_slice\[0\].u_slice.stage6_key_q\[0\]$_DFF_P_ + REGION slice_0 ;
END GROUPS
END DESIGN
