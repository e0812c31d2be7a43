VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1267680 1769040 ) ;
COMPONENTS 8 ;
- u_meas.u_state.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 472800 1689660 ) N ;
- u_smp.u_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1413720 ) N ;
- u_nrs.u_store.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 840960 1485540 ) N ;
- u_fft.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 554400 1179360 ) N ;
- u_fft.g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 554400 892080 ) FS ;
- u_fft.g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 554400 714420 ) N ;
- u_fft.g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 554400 427140 ) FS ;
- u_meas.u_chan.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
