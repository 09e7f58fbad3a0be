# ============================================================================
# area_partition_row.def  Top with one partition above the south row
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 605232 242190 ) ;
ROW ROW_0 asap7sc7p5t 540000 1080 N DO 1188 BY 1 STEP 54 0 ;
ROW ROW_888 asap7sc7p5t 1080 240840 N DO 11148 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_host0 mhfe_host + FIXED ( 1296 1080 ) N ;
    - u_host1 mhfe_host + FIXED ( 137808 1080 ) N ;
    - u_host2 mhfe_host + FIXED ( 274320 31320 ) N ;
    - u_host3 mhfe_host + FIXED ( 410832 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540000 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 540540 1080 ) N ;
END COMPONENTS
END DESIGN
