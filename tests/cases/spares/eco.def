VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN salzburg_de ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 208 BY 1 STEP 480 0 ;
TRACKS X 480 DO 250 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410
      + VIARULE Via1Array-0
      + CUTSIZE 190 190
      + LAYERS Metal1 Via1 Metal2
      + CUTSPACING 220 220
      + ENCLOSURE 5 125 5 125
      + ROWCOL 1 5
    ;
END VIAS
COMPONENTS 18 ;
    - FILLER_0_12 sg13g2_fill_2 + SOURCE DIST + PLACED ( 19200 11340 ) FS ;
    - _100_ sg13g2_nand2_1 + PLACED ( 20160 11340 ) FS ;
    - g_engine\[0\].u_engine._1106_ sg13g2_nor2_1 + PLACED ( 24000 11340 ) FS ;
    - g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_2 + PLACED ( 30240 11340 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 50400 11340 ) FS ;
    - spare_e0_lag_0 sg13g2_mux2_1 + PLACED ( 20160 15120 ) N ;
    - spare_e0_lag_0_tie sg13g2_tielo + PLACED ( 24960 15120 ) N ;
    - spare_e0_lag_1 sg13g2_sdfrbpq_2 + PLACED ( 26880 15120 ) N ;
    - spare_e0_lag_1_tie sg13g2_tielo + PLACED ( 44160 15120 ) N ;
    - spare_e0_lag_2 sg13g2_antennanp + PLACED ( 46080 15120 ) N ;
    - spare_e0_lag_3 sg13g2_nand2_1 + PLACED ( 20160 18900 ) FS ;
    - spare_e0_lag_3_tie sg13g2_tielo + PLACED ( 22080 18900 ) FS ;
    - spare_e1_cordic_0 sg13g2_xor2_1 + FIXED ( 80160 22680 ) N ;
    - spare_e1_cordic_0_tie sg13g2_tielo + FIXED ( 84000 22680 ) N ;
    - spare_ingest_0 sg13g2_buf_2
      + SOURCE NETLIST + PLACED ( 60000 26460 ) FS ;
    - spare_ingest_0_tie sg13g2_tielo + SOURCE NETLIST
      + PLACED ( 62400 26460 ) FS ;
    - spare_control_0 sg13g2_nor2b_1 + PLACED ( 100800 18900 ) FN ;
    - spare_control_0_tie sg13g2_tielo + PLACED ( 103200 18900 ) FN ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50880 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 52800 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 54720 360 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 24000 59640 ) N ;
    - sample_data\[0\] + NET sample_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20160 59640 ) N ;
    - result_tvalid + NET result_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 24480 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 109920 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 22680 ) ( 109920 22680 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 109920 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 18900 ) ( 109920 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 26460 ) ( 109920 26460 ) ;
END SPECIALNETS
NETS 19 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 50880 420 ) ( * 12180 )
      NEW Metal1 ( 50880 12180 ) Via1_YY ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ CLK )
      ( spare_e0_lag_1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 52800 12600 ) ( * 16380 )
      NEW Metal3 ( 31680 16380 ) ( 52800 * )
      NEW Metal2 ( 31680 12600 ) ( * 16380 )
      NEW Metal2 ( 28320 16380 ) Via2_YX
      NEW Metal1 ( 31680 12600 ) Via1_XY ;
    - rst_n ( PIN rst_n ) ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ RESET_B ) ( spare_e0_lag_1 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 52800 420 ) ( * 13020 )
      NEW Metal3 ( 33120 13020 ) ( 52800 * )
      NEW Metal2 ( 33120 13020 ) Via2_YX ;
    - scan_en ( PIN scan_en )
      ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ SCE )
      ( spare_e0_lag_1 SCE ) + USE SCAN
      + ROUTED Metal2 ( 54720 420 ) ( * 13440 )
      NEW Metal3 ( 34080 13440 ) ( 54720 * ) ;
    - g_engine\[0\].u_engine.lag\[3\] ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ Q ) ( spare_e0_lag_1 SCD ) ( _100_ A ) ( spare_e0_lag_0 S ) + USE SIGNAL
      + ROUTED Metal2 ( 45600 12600 ) ( * 17220 )
      NEW Metal3 ( 20640 12600 ) ( 45600 * ) ;
    - _0001_ ( _100_ Y ) ( g_engine\[0\].u_engine._1106_ A ) ( spare_e0_lag_0 A0 )
      ( spare_e0_lag_1 D ) ( spare_e0_lag_2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 21600 12180 ) ( 24480 * ) ;
    - _0002_ ( PIN sample_valid ) ( spare_e0_lag_0 A1 ) + USE SIGNAL
      + ROUTED Metal2 ( 24000 59640 ) ( * 12600 ) ;
    - sample_data\[0\] ( PIN sample_data\[0\] ) ( _100_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 59640 ) ( * 12180 ) ;
    - result_tvalid ( PIN result_tvalid ) ( spare_ingest_0 X ) + USE SIGNAL
      + ROUTED Metal2 ( 24480 420 ) ( * 12180 ) ;
    - spare_e0_lag_0_tie ( spare_e0_lag_0_tie L_LO ) + USE SIGNAL
      + ROUTED Metal1 ( 21120 16800 ) ( 25440 * )
      NEW Metal1 ( 22080 16380 ) ( * 16800 ) ;
    - spare_e0_lag_1_tie ( spare_e0_lag_1_tie L_LO ) + USE SIGNAL
      + ROUTED Metal2 ( 28320 16800 ) ( 44640 * ) ;
    - spare_e0_lag_3_tie ( spare_e0_lag_3_tie L_LO ) ( spare_e0_lag_3 A ) ( spare_e0_lag_3 B ) + USE SIGNAL
      + ROUTED Metal1 ( 20640 20580 ) ( 22560 * ) ;
    - spare_e1_cordic_0_tie ( spare_e1_cordic_0_tie L_LO ) ( spare_e1_cordic_0 A ) ( spare_e1_cordic_0 B ) + USE SIGNAL
      + ROUTED Metal1 ( 80640 24360 ) ( 84480 * ) ;
    - spare_ingest_0_tie ( spare_ingest_0_tie L_LO ) + USE SIGNAL
      + ROUTED Metal1 ( 60480 28140 ) ( 62880 * ) ;
    - spare_control_0_tie ( spare_control_0_tie L_LO ) ( spare_control_0 A )
      ( spare_control_0 B_N ) + USE SIGNAL
      + ROUTED Metal1 ( 101280 20580 ) ( 103680 * ) ;
    - net1 ( spare_e0_lag_3 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 21600 20160 ) ( * 24360 ) ;
    - eco_0 ( spare_e0_lag_0 X ) ( g_engine\[0\].u_engine._1106_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 24000 12600 ) ( * 16800 ) ;
    - eco_1 ( g_engine\[0\].u_engine._1106_ Y ) ( spare_ingest_0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 24480 12180 ) ( 60480 * ) ;
    - net2 ( spare_control_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
