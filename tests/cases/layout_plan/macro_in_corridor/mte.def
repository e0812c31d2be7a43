VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1729440 1383480 ) ;
COMPONENTS 8 ;
- u_meas.u_state.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 934560 1304100 ) N ;
- u_smp.u_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 1179360 ) N ;
- u_nrs.u_store.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 49920 820260 ) N ;
- u_fft.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 996480 1084860 ) N ;
- u_fft.g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 996480 797580 ) FS ;
- u_fft.g_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 996480 619920 ) N ;
- u_fft.g_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 996480 332640 ) FS ;
- u_meas.u_chan.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
