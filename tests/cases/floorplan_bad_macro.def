VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mhfe_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126360 125550 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_desc fakeram_256x128 + FIXED ( 1080 20790 ) S ;
    - u_tx0 fakeregfile_128x64 + FIXED ( 23814 71010 ) FN ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 32400 80000 ) N ;
END COMPONENTS
PINS 1 ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + FIXED ( 63084 0 ) N ;
END PINS
NETS 1 ;
    - host_clk ( PIN host_clk ) ( u_cell A ) + USE SIGNAL ;
END NETS
END DESIGN
