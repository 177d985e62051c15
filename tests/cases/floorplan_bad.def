VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_control.u_ctx_bitmap.u_macro fakeram_256x64 + FIXED ( 20000 20000 ) N ;
    - u_control.u_ctx_highest.u_macro fakeram_256x64 + FIXED ( 36720 20000 ) N ;
    - u_rx.near_macro INVx1_ASAP7_75t_R + PLACED ( 37000 19000 ) N ;
    - u_rx.first SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) FS ;
    - u_rx.second SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) FS ;
END COMPONENTS
PINS 8 ;
    - tr_in_tvalid + NET tr_in_tvalid + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 99988 40000 ) N ;
    - dp_n2s_in[0] + NET dp_n2s_in[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 79958 ) N ;
    - dp_n2s_out[0] + NET dp_n2s_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51000 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 42 ) N ;
    - clk_dp + NET clk_dp + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M9 ( -20 -20 ) ( 20 20 )
        + FIXED ( 96000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97000 42 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx.first SI ) + USE SIGNAL ;
    - link ( u_rx.first QN ) ( u_rx.second SI ) + USE SIGNAL ;
    - last ( u_rx.second QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_rx.first CLK ) + USE SIGNAL ;
    - clk_dp ( PIN clk_dp ) ( u_rx.second CLK ) + USE SIGNAL ;
    - tr_in_tvalid ( PIN tr_in_tvalid ) ( u_rx.near_macro A )
      + ROUTED M8 ( 99988 40000 ) ( 38000 * ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
