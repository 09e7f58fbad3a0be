# ============================================================================
# area_slvt_share.def  Partition with SLVT cells over their share
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126360 125550 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 60000 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 120000 1080 ) N ;
    - u_regs.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_regs.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + PLACED ( 5724 1080 ) N ;
    - _103_ NAND2x1_ASAP7_75t_SL + PLACED ( 6048 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_SL + PLACED ( 6372 1080 ) N ;
    - _105_ INVx1_ASAP7_75t_SL + PLACED ( 6588 1080 ) N ;
    - _106_ INVx1_ASAP7_75t_SL
      + PLACED ( 6804 1080 ) N ;
    - _107_ INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
