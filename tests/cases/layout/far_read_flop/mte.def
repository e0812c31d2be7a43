VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
COMPONENTS 5 ;
- u_smp.u_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 300510 ) N ;
- u_smp.u_ram.rdata[0]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20640 275940 ) N ;
- u_smp.u_ram.rdata[1]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 331680 124740 ) N ;
- u_smp.u_ram.rdata[2]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 43200 275940 ) N ;
- load_slew1 sg13g2_buf_2 + PLACED ( 43200 272160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 4 ;
- u_smp.u_ram.dout[0] ( u_smp.u_ram.u_macro A_DOUT[0] ) ( u_smp.u_ram.rdata[0]$_DFF_P_ D ) + USE SIGNAL ;
- u_smp.u_ram.dout[1] ( u_smp.u_ram.u_macro A_DOUT[1] ) ( u_smp.u_ram.rdata[1]$_DFF_P_ D ) + USE SIGNAL ;
- u_smp.u_ram.dout[2] ( u_smp.u_ram.u_macro A_DOUT[2] ) ( load_slew1 A ) + USE SIGNAL ;
- net_load_slew1 ( load_slew1 X ) ( u_smp.u_ram.rdata[2]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
