COMPONENTS 3 ;
- u_dec_coef_b RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 446720 11340 ) FS ;
- u_up_table RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 963360 11340 ) N ;
- u_down_table RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 500000 ) W ;
END COMPONENTS
