# A placed design that misses every floorplan target, for scripts/check_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN akure_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 40000 2700 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
    - u_a.q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_b.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 18000 2430 ) FS ;
    - u_c.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 20500 10000 ) N ;
    - u_ram_0 fakeram_256x128 + FIXED ( 3000 5000 ) FN ;
    - u_ram_1 fakeram_256x128 + FIXED ( 21000 5000 ) S ;
END COMPONENTS
PINS 3 ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 50000 ) N ;
    - link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 30000 60000 ) N ;
    - pass_in[0] + NET pass_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10000 ) N ;
END PINS
END DESIGN
