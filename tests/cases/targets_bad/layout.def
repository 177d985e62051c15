# Start of placement and final die for the target check's bad case: 77% of the free rows, a square die
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - u_macro fakeram_256x64 + FIXED ( 7480 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + UNPLACED ;
    - u_inv_0 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_1 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_2 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_3 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_4 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_5 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_6 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_7 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_8 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_inv_9 INVx1_ASAP7_75t_SL + UNPLACED ;
    - u_buf_0 BUFx2_ASAP7_75t_R + UNPLACED ;
    - u_buf_1 BUFx2_ASAP7_75t_R + UNPLACED ;
    - u_buf_2 BUFx2_ASAP7_75t_R + UNPLACED ;
    - u_buf_3 BUFx2_ASAP7_75t_R + UNPLACED ;
    - u_buf_4 BUFx2_ASAP7_75t_R + UNPLACED ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 N ) ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 FS ) ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 N ) ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 FS ) ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 N ) ;
    - FILLER_0 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_1 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_2 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_3 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_4 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_5 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_6 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_7 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_8 FILLER_ASAP7_75t_SL + UNPLACED ;
    - FILLER_9 FILLER_ASAP7_75t_SL + UNPLACED ;
END COMPONENTS
END DESIGN
