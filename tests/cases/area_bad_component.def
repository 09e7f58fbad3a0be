# ============================================================================
# area_bad_component.def  Partition with one component line unreadable
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126360 125550 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
