# Mini top floorplan for the floorplan check cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 51840 38880 ) ;

ROW ROW_2 asap7sc7p5t 864 540 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 810 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 1080 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 1350 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 1620 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 1890 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 864 13500 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 864 13770 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 864 14040 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 864 14310 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 864 36990 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 864 37260 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 864 37530 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 864 37800 N DO 928 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 864 38070 FS DO 928 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 864 38340 N DO 928 BY 1 STEP 54 0 ;

TRACKS X 9 DO 1440 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1080 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1440 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 810 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1080 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 810 STEP 48 LAYER M5 ;
TRACKS X 12 DO 1080 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 607 STEP 64 LAYER M6 ;

COMPONENTS 11 ;
- u_lane0 mini_lane + FIXED ( 12096 16470 ) N ;
- u_lane1 mini_lane + FIXED ( 25488 16470 ) N ;
- u_head mini_head + FIXED ( 20736 2700 ) N ;
- cpy0_buf BUFx2_ASAP7_75t_R + PLACED ( 17172 37800 ) N ;
- cpy1_buf BUFx2_ASAP7_75t_R + PLACED ( 30618 37800 ) N ;
- ing0_buf BUFx2_ASAP7_75t_R + PLACED ( 25920 1080 ) N ;
- sf0 SDFHx1_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
- tap0 SDFHx1_ASAP7_75t_R + PLACED ( 15984 13500 ) N ;
- tap1 SDFHx1_ASAP7_75t_R + PLACED ( 28944 13500 ) N ;
- se_buf BUFx2_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
- up_buf BUFx2_ASAP7_75t_R + PLACED ( 50004 13500 ) N ;
END COMPONENTS

PINS 9 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + PLACED ( 0 3036 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + PLACED ( 0 4044 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + PLACED ( 0 5052 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + PLACED ( 0 6012 ) N ;
- cpy0_valid + NET cpy0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 17196 38880 ) N ;
- cpy1_valid + NET cpy1_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 30636 38880 ) N ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 25932 0 ) N ;
- port_up[0] + NET port_up[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -144 -12 ) ( 0 12 ) + PLACED ( 51840 20172 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( 0 -12 ) ( 144 12 ) + PLACED ( 0 3516 ) N ;
END PINS

NETS 17 ;
- core_clk ( PIN core_clk ) ( sf0 CLK ) ( tap0 CLK ) ( tap1 CLK )
  ( u_lane0 core_clk ) ( u_lane1 core_clk ) ( u_head core_clk ) + USE CLOCK ;
- axi_clk ( PIN axi_clk ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( se_buf A ) ;
- scan_en_int ( se_buf Y ) ( sf0 SE ) ( tap0 SE ) ( tap1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( sf0 SI ) ;
- chain_0 ( sf0 QN ) ( tap0 SI ) ;
- port_up[0] ( PIN port_up[0] ) ( up_buf A ) ;
- port_up_int ( up_buf Y ) ( tap0 D ) ( tap1 D ) ;
- lane0_up ( tap0 QN ) ( u_lane0 port_up ) ( tap1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( tap1 QN ) ( u_lane1 port_up ) ;
- cpy0_valid ( PIN cpy0_valid ) ( cpy0_buf Y ) ;
- lane0_cpy ( cpy0_buf A ) ( u_lane0 cpy_valid ) ;
- cpy1_valid ( PIN cpy1_valid ) ( cpy1_buf Y ) ;
- lane1_cpy ( cpy1_buf A ) ( u_lane1 cpy_valid ) ;
- ing0_valid ( PIN ing0_valid ) ( ing0_buf A ) ;
- head_ing ( ing0_buf Y ) ( u_head ing_valid ) ( sf0 D ) ;
- bcast ( u_head dsc_valid ) ( u_lane0 dsc_valid ) ( u_lane1 dsc_valid ) ;
END NETS

END DESIGN
