# ============================================================================
# area_utilization.def  Partition placed far above the planned utilization
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 89910 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1080 88560 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 88560 ) N ;
    - u_desc fakeram_256x128 + FIXED ( 1080 2160 ) FN ;
    - u_tx0 fakeregfile_128x64 + FIXED ( 20000 2160 ) N ;
    - u_tx1 fakeregfile_128x64 + FIXED ( 20000 36720 ) N ;
    - u_tx2 fakeregfile_128x64 + FIXED ( 30000 2160 ) N ;
    - u_tx3 fakeregfile_128x64 + FIXED ( 30000 36720 ) N ;
    - u_regs.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
