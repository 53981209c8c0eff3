VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30024 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 556 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_pipe.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_g000_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 4860 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
    - u_revision_bit_0.g_tie.u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - revision_alternate_0 TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 14202 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 29700 0 ) N ;
    - spare_g000_tie TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 4536 270 ) FS ;
    - spare_g000_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 4860 270 ) FS ;
    - spare_g000_2 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 5292 270 ) FS ;
    - spare_g000_3 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 5724 270 ) FS ;
    - u_pipe.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25920 270 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
    - u_clkbuf BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 810 ) FS ;
    - u_sebuf BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 810 ) FS ;
    - u_hold HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 23760 810 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 29916 810 ) FS ;
    - spare_g001_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 19440 1080 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - spare_g001_tie TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 19116 1350 ) FS ;
    - spare_g001_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 19440 1350 ) FS ;
    - spare_g001_2 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 19872 1350 ) FS ;
    - spare_g001_3 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 20304 1350 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 29808 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 945 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 1233 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 369 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 657 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 30024 369 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 30024 1233 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 18 ;
    - clk ( PIN clk ) ( u_clkbuf A ) ( u_pipe.data\[0\]$_DFF_P_ CLK ) ( u_pipe.data\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_buf ( u_clkbuf Y ) ( spare_g000_0 CLK ) ( spare_g001_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_sebuf A ) + USE SIGNAL ;
    - scan_en_buf ( u_sebuf Y ) ( u_pipe.data\[0\]$_DFF_P_ SE ) ( u_pipe.data\[1\]$_DFF_P_ SE ) ( spare_g000_0 SE )
      ( spare_g001_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe.data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_pipe.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n_q0 ( u_pipe.data\[0\]$_DFF_P_ QN ) ( u_inv A ) ( spare_g000_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 2160 135 ) ( 5400 * )
      NEW M2 ( 5400 135 ) ( 8181 * ) ;
    - n_inv ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - n_id ( u_revision_bit_0.g_tie.u_tie H ) ( u_nand B ) + USE SIGNAL ;
    - n_nand ( u_nand Y ) ( u_pipe.data\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n_spare0 ( spare_g000_0 QN ) ( spare_g001_0 SI ) + USE SIGNAL ;
    - n_spare1 ( spare_g001_0 QN ) ( u_hold A ) + USE SIGNAL ;
    - n_hold ( u_hold Y ) ( u_pipe.data\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_pipe.data\[1\]$_DFF_P_ QN ) ( u_out A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - out_y ( u_out Y ) ( PIN out_y ) + USE SIGNAL ;
    - spare_g000_tie_lo ( spare_g000_tie L ) ( spare_g000_0 D ) ( spare_g000_1 A ) ( spare_g000_1 B ) ( spare_g000_2 A )
      ( spare_g000_2 B ) ( spare_g000_3 A ) + USE SIGNAL ;
    - spare_g000_3_y ( spare_g000_3 Y ) + USE SIGNAL ;
    - spare_g001_tie_lo ( spare_g001_tie L ) ( spare_g001_0 D ) ( spare_g001_1 A ) ( spare_g001_1 B ) ( spare_g001_2 A )
      ( spare_g001_2 B ) ( spare_g001_3 A ) + USE SIGNAL ;
END NETS
END DESIGN
