# ============================================================================
# area_hold_share.def  Partition whose hold buffers exceed their share
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126360 125550 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_regs.hold_addr\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_regs.hold_addr\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_regs.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_regs.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 9288 1080 ) N ;
    - _105_ INVx1_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2484 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 1350 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3132 1350 ) FS ;
    - hold5 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3456 1350 ) FS ;
    - hold6 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10800 1080 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 10854 1080 ) N ;
    - u_macro_keep fakeregfile_64x64 + FIXED ( 60000 60000 ) N ;
    - rebuffer7 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
