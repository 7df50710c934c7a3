# expect: no spare cell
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
COMPONENTS 5 ;
    - FILLER_0_12 sg13g2_fill_2 + SOURCE DIST + PLACED ( 19200 11340 ) FS ;
    - _100_ sg13g2_nand2_1 + PLACED ( 20160 11340 ) FS ;
    - g_engine\[0\].u_engine._1106_ sg13g2_nor2_1 + PLACED ( 24000 11340 ) FS ;
    - g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_2 + PLACED ( 30240 11340 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 50400 11340 ) FS ;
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
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 50880 420 ) ( * 12180 )
      NEW Metal1 ( 50880 12180 ) Via1_YY ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 52800 12600 ) ( * 16380 )
      NEW Metal3 ( 31680 16380 ) ( 52800 * )
      NEW Metal2 ( 31680 12600 ) ( * 16380 )
      NEW Metal2 ( 28320 16380 ) Via2_YX
      NEW Metal1 ( 31680 12600 ) Via1_XY ;
    - rst_n ( PIN rst_n ) ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 52800 420 ) ( * 13020 )
      NEW Metal3 ( 33120 13020 ) ( 52800 * )
      NEW Metal2 ( 33120 13020 ) Via2_YX ;
    - scan_en ( PIN scan_en )
      ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ SCE ) + USE SCAN
      + ROUTED Metal2 ( 54720 420 ) ( * 13440 )
      NEW Metal3 ( 34080 13440 ) ( 54720 * ) ;
    - g_engine\[0\].u_engine.lag\[3\] ( g_engine\[0\].u_engine.lag\[3\]$_DFF_PN0_ Q ) ( _100_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 45600 12600 ) ( * 17220 )
      NEW Metal3 ( 20640 12600 ) ( 45600 * ) ;
    - _0001_ ( _100_ Y ) ( g_engine\[0\].u_engine._1106_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 21600 12180 ) ( 24480 * ) ;
    - _0002_ ( PIN sample_valid ) ( g_engine\[0\].u_engine._1106_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 24000 59640 ) ( * 12600 ) ;
    - sample_data\[0\] ( PIN sample_data\[0\] ) ( _100_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 59640 ) ( * 12180 ) ;
    - result_tvalid ( PIN result_tvalid ) ( g_engine\[0\].u_engine._1106_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 24480 420 ) ( * 12180 ) ;
END NETS
END DESIGN
