# Mini top for the spare cell check cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 43200 ) ;

COMPONENTS 89 ;
- u_lane0 mini_lane + FIXED ( 30240 20250 ) N ;
- u_head mini_head + FIXED ( 4320 3240 ) N ;
- spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- spare_g00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 6642 1080 ) N ;
- spare_g00_inv0 INVx2_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
- spare_g00_inv1 INVx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- spare_g00_buf0 BUFx2_ASAP7_75t_R + PLACED ( 7236 1080 ) N ;
- spare_g00_buf1 BUFx2_ASAP7_75t_R + PLACED ( 7506 1080 ) N ;
- spare_g00_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
- spare_g00_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
- spare_g00_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
- spare_g00_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 8748 1080 ) N ;
- spare_g00_aoi AOI22x1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
- spare_g00_oai OAI22x1_ASAP7_75t_R + PLACED ( 9612 1080 ) N ;
- spare_g00_xor XOR2x1_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
- spare_g01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 32400 41580 ) N ;
- spare_g01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 32562 41580 ) N ;
- spare_g01_inv0 INVx2_ASAP7_75t_R + PLACED ( 32724 41580 ) N ;
- spare_g01_inv1 INVx2_ASAP7_75t_R + PLACED ( 32940 41580 ) N ;
- spare_g01_buf0 BUFx2_ASAP7_75t_R + PLACED ( 33156 41580 ) N ;
- spare_g01_buf1 BUFx2_ASAP7_75t_R + PLACED ( 33426 41580 ) N ;
- spare_g01_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 33696 41580 ) N ;
- spare_g01_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 34020 41580 ) N ;
- spare_g01_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 34344 41580 ) N ;
- spare_g01_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 34668 41580 ) N ;
- spare_g01_aoi AOI22x1_ASAP7_75t_R + PLACED ( 34992 41580 ) N ;
- spare_g01_oai OAI22x1_ASAP7_75t_R + PLACED ( 35532 41580 ) N ;
- spare_g01_xor XOR2x1_ASAP7_75t_R + PLACED ( 36072 41580 ) N ;
- spare_g02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 6480 21600 ) N ;
- spare_g02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 6642 21600 ) N ;
- spare_g02_inv0 INVx2_ASAP7_75t_R + PLACED ( 6804 21600 ) N ;
- spare_g02_inv1 INVx2_ASAP7_75t_R + PLACED ( 7020 21600 ) N ;
- spare_g02_buf0 BUFx2_ASAP7_75t_R + PLACED ( 7236 21600 ) N ;
- spare_g02_buf1 BUFx2_ASAP7_75t_R + PLACED ( 7506 21600 ) N ;
- spare_g02_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 7776 21600 ) N ;
- spare_g02_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 8100 21600 ) N ;
- spare_g02_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 8424 21600 ) N ;
- spare_g02_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 8748 21600 ) N ;
- spare_g02_aoi AOI22x1_ASAP7_75t_R + PLACED ( 9072 21600 ) N ;
- spare_g02_oai OAI22x1_ASAP7_75t_R + PLACED ( 9612 21600 ) N ;
- spare_g02_xor XOR2x1_ASAP7_75t_R + PLACED ( 10152 21600 ) N ;
- spare_g02_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 21600 ) N ;
- spare_g03_tielo TIELOx1_ASAP7_75t_R + PLACED ( 48600 21600 ) N ;
- spare_g03_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 48762 21600 ) N ;
- spare_g03_inv0 INVx2_ASAP7_75t_R + PLACED ( 48924 21600 ) N ;
- spare_g03_inv1 INVx2_ASAP7_75t_R + PLACED ( 49140 21600 ) N ;
- spare_g03_buf0 BUFx2_ASAP7_75t_R + PLACED ( 49356 21600 ) N ;
- spare_g03_buf1 BUFx2_ASAP7_75t_R + PLACED ( 49626 21600 ) N ;
- spare_g03_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 49896 21600 ) N ;
- spare_g03_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 50220 21600 ) N ;
- spare_g03_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 50544 21600 ) N ;
- spare_g03_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 50868 21600 ) N ;
- spare_g03_aoi AOI22x1_ASAP7_75t_R + PLACED ( 51192 21600 ) N ;
- spare_g03_oai OAI22x1_ASAP7_75t_R + PLACED ( 51732 21600 ) N ;
- spare_g03_xor XOR2x1_ASAP7_75t_R + PLACED ( 52272 21600 ) N ;
- spare_g03_flop SDFHx1_ASAP7_75t_R + PLACED ( 52920 21600 ) N ;
- core_clk_buf BUFx4_ASAP7_75t_R + PLACED ( 2160 21600 ) N ;
- input_se BUFx2_ASAP7_75t_R + PLACED ( 2160 18900 ) N ;
- scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 16200 ) N ;
- scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 60480 16200 ) N ;
- core_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 24300 ) N ;
- core_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 27000 ) N ;
- core_icg ICGx1_ASAP7_75t_R + PLACED ( 8640 27000 ) N ;
- output_cpy BUFx2_ASAP7_75t_R + PLACED ( 38880 41580 ) N ;
- input_ing BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- u_axi.s_axi_rdata\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 24300 ) N ;
- u_axi.u_version8/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 24300 ) N ;
- u_axi.u_version8/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 24300 ) N ;
- u_axi.s_axi_rdata\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 24840 ) N ;
- u_axi.u_version9/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 24840 ) N ;
- u_axi.u_version9/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 24840 ) N ;
- u_axi.s_axi_rdata\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 25380 ) N ;
- u_axi.u_version10/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 25380 ) N ;
- u_axi.u_version10/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 25380 ) N ;
- u_axi.s_axi_rdata\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 25920 ) N ;
- u_axi.u_version11/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 25920 ) N ;
- u_axi.u_version11/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 25920 ) N ;
- u_axi.s_axi_rdata\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 26460 ) N ;
- u_axi.u_version12/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 26460 ) N ;
- u_axi.u_version12/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 26460 ) N ;
- u_axi.s_axi_rdata\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 27000 ) N ;
- u_axi.u_version13/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 27000 ) N ;
- u_axi.u_version13/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 27000 ) N ;
- u_axi.s_axi_rdata\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 27540 ) N ;
- u_axi.u_version14/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 27540 ) N ;
- u_axi.u_version14/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 27540 ) N ;
- u_axi.s_axi_rdata\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48600 28080 ) N ;
- u_axi.u_version15/u_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 49950 28080 ) N ;
- u_axi.u_version15/u_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50112 28080 ) N ;
END COMPONENTS

PINS 10 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK ;
- core_enable + NET core_enable + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- cpy_valid + NET cpy_valid + DIRECTION OUTPUT + USE SIGNAL ;
- ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 51 ;
- spare_g00_low ( spare_g00_tielo L ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf0 A )
    ( spare_g00_buf1 A ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A )
    ( spare_g00_nor1 B ) ( spare_g00_oai A1 ) ( spare_g00_oai A2 ) ( spare_g00_oai B1 )
    ( spare_g00_oai B2 ) ( spare_g00_xor A ) ( spare_g00_xor B ) ;
- spare_g00_high ( spare_g00_tiehi H ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B )
    ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_aoi A1 ) ( spare_g00_aoi A2 )
    ( spare_g00_aoi B1 ) ( spare_g00_aoi B2 ) ;
- spare_g01_low ( spare_g01_tielo L ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf0 A )
    ( spare_g01_buf1 A ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A )
    ( spare_g01_nor1 B ) ( spare_g01_oai A1 ) ( spare_g01_oai A2 ) ( spare_g01_oai B1 )
    ( spare_g01_oai B2 ) ( spare_g01_xor A ) ( spare_g01_xor B ) ;
- spare_g01_high ( spare_g01_tiehi H ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B )
    ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_aoi A1 ) ( spare_g01_aoi A2 )
    ( spare_g01_aoi B1 ) ( spare_g01_aoi B2 ) ;
- spare_g02_low ( spare_g02_tielo L ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_buf0 A )
    ( spare_g02_buf1 A ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_nor1 A )
    ( spare_g02_nor1 B ) ( spare_g02_oai A1 ) ( spare_g02_oai A2 ) ( spare_g02_oai B1 )
    ( spare_g02_oai B2 ) ( spare_g02_xor A ) ( spare_g02_xor B ) ( spare_g02_flop D ) ;
- spare_g02_high ( spare_g02_tiehi H ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B )
    ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_aoi A1 ) ( spare_g02_aoi A2 )
    ( spare_g02_aoi B1 ) ( spare_g02_aoi B2 ) ;
- spare_g03_low ( spare_g03_tielo L ) ( spare_g03_inv0 A ) ( spare_g03_inv1 A ) ( spare_g03_buf0 A )
    ( spare_g03_buf1 A ) ( spare_g03_nor0 A ) ( spare_g03_nor0 B ) ( spare_g03_nor1 A )
    ( spare_g03_nor1 B ) ( spare_g03_oai A1 ) ( spare_g03_oai A2 ) ( spare_g03_oai B1 )
    ( spare_g03_oai B2 ) ( spare_g03_xor A ) ( spare_g03_xor B ) ( spare_g03_flop D ) ;
- spare_g03_high ( spare_g03_tiehi H ) ( spare_g03_nand0 A ) ( spare_g03_nand0 B )
    ( spare_g03_nand1 A ) ( spare_g03_nand1 B ) ( spare_g03_aoi A1 ) ( spare_g03_aoi A2 )
    ( spare_g03_aoi B1 ) ( spare_g03_aoi B2 ) ;
- core_clk ( PIN core_clk ) ( core_clk_buf A ) ;
- core_clk_tree ( core_clk_buf Y ) ( core_ff0 CLK ) ( core_icg CLK ) ( spare_g02_flop CLK ) ;
- core_gclk ( core_icg GCLK ) ( core_ff1 CLK ) ;
- core_enable ( PIN core_enable ) ( core_icg ENA ) ;
- scan_en ( PIN scan_en ) ( input_se A ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_ff0 SI ) ;
- scan_chain_0_core_ff0 ( core_ff0 QN ) ( core_ff1 SI ) ;
- scan_chain_0_core_ff1 ( core_ff1 QN ) ( spare_g02_flop SI ) ;
- scan_chain_0_spare_g02_flop ( spare_g02_flop QN ) ( scan_out_buffer_0 A ) ;
- scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
- axi_clk ( PIN axi_clk ) ( u_axi.s_axi_rdata\[8\]$_DFF_P_ CLK )
    ( u_axi.s_axi_rdata\[9\]$_DFF_P_ CLK ) ( u_axi.s_axi_rdata\[10\]$_DFF_P_ CLK )
    ( u_axi.s_axi_rdata\[11\]$_DFF_P_ CLK ) ( u_axi.s_axi_rdata\[12\]$_DFF_P_ CLK )
    ( u_axi.s_axi_rdata\[13\]$_DFF_P_ CLK ) ( u_axi.s_axi_rdata\[14\]$_DFF_P_ CLK )
    ( u_axi.s_axi_rdata\[15\]$_DFF_P_ CLK ) ( spare_g03_flop CLK ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_axi.s_axi_rdata\[8\]$_DFF_P_ SI ) ;
- u_axi.version_8 ( u_axi.u_version8/u_tielo L ) ( u_axi.s_axi_rdata\[8\]$_DFF_P_ D ) ;
- u_axi.u_version8/_1_ ( u_axi.u_version8/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[8\]$_DFF_P_ ( u_axi.s_axi_rdata\[8\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[9\]$_DFF_P_ SI ) ;
- u_axi.version_9 ( u_axi.u_version9/u_tiehi H ) ( u_axi.s_axi_rdata\[9\]$_DFF_P_ D ) ;
- u_axi.u_version9/_1_ ( u_axi.u_version9/u_tielo L ) ;
- scan_chain_1_u_axi.s_axi_rdata\[9\]$_DFF_P_ ( u_axi.s_axi_rdata\[9\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[10\]$_DFF_P_ SI ) ;
- u_axi.version_10 ( u_axi.u_version10/u_tielo L ) ( u_axi.s_axi_rdata\[10\]$_DFF_P_ D ) ;
- u_axi.u_version10/_1_ ( u_axi.u_version10/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[10\]$_DFF_P_ ( u_axi.s_axi_rdata\[10\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[11\]$_DFF_P_ SI ) ;
- u_axi.version_11 ( u_axi.u_version11/u_tielo L ) ( u_axi.s_axi_rdata\[11\]$_DFF_P_ D ) ;
- u_axi.u_version11/_1_ ( u_axi.u_version11/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[11\]$_DFF_P_ ( u_axi.s_axi_rdata\[11\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[12\]$_DFF_P_ SI ) ;
- u_axi.version_12 ( u_axi.u_version12/u_tielo L ) ( u_axi.s_axi_rdata\[12\]$_DFF_P_ D ) ;
- u_axi.u_version12/_1_ ( u_axi.u_version12/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[12\]$_DFF_P_ ( u_axi.s_axi_rdata\[12\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[13\]$_DFF_P_ SI ) ;
- u_axi.version_13 ( u_axi.u_version13/u_tielo L ) ( u_axi.s_axi_rdata\[13\]$_DFF_P_ D ) ;
- u_axi.u_version13/_1_ ( u_axi.u_version13/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[13\]$_DFF_P_ ( u_axi.s_axi_rdata\[13\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[14\]$_DFF_P_ SI ) ;
- u_axi.version_14 ( u_axi.u_version14/u_tielo L ) ( u_axi.s_axi_rdata\[14\]$_DFF_P_ D ) ;
- u_axi.u_version14/_1_ ( u_axi.u_version14/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[14\]$_DFF_P_ ( u_axi.s_axi_rdata\[14\]$_DFF_P_ QN )
    ( u_axi.s_axi_rdata\[15\]$_DFF_P_ SI ) ;
- u_axi.version_15 ( u_axi.u_version15/u_tielo L ) ( u_axi.s_axi_rdata\[15\]$_DFF_P_ D ) ;
- u_axi.u_version15/_1_ ( u_axi.u_version15/u_tiehi H ) ;
- scan_chain_1_u_axi.s_axi_rdata\[15\]$_DFF_P_ ( u_axi.s_axi_rdata\[15\]$_DFF_P_ QN )
    ( spare_g03_flop SI ) ;
- scan_chain_1_spare_g03_flop ( spare_g03_flop QN ) ( scan_out_buffer_1 A ) ;
- scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) ;
- scan_en_buffered ( input_se Y ) ( core_ff0 SE ) ( core_ff1 SE ) ( core_icg SE )
    ( spare_g02_flop SE ) ( spare_g03_flop SE ) ( u_axi.s_axi_rdata\[8\]$_DFF_P_ SE )
    ( u_axi.s_axi_rdata\[9\]$_DFF_P_ SE ) ( u_axi.s_axi_rdata\[10\]$_DFF_P_ SE )
    ( u_axi.s_axi_rdata\[11\]$_DFF_P_ SE ) ( u_axi.s_axi_rdata\[12\]$_DFF_P_ SE )
    ( u_axi.s_axi_rdata\[13\]$_DFF_P_ SE ) ( u_axi.s_axi_rdata\[14\]$_DFF_P_ SE )
    ( u_axi.s_axi_rdata\[15\]$_DFF_P_ SE ) ;
- cpy_valid_lane ( u_lane0 cpy_valid ) ( output_cpy A ) ;
- cpy_valid ( output_cpy Y ) ( PIN cpy_valid ) ;
- ing_valid ( PIN ing_valid ) ( input_ing A ) ;
- ing_valid_head ( input_ing Y ) ( u_head ing_valid ) ;
END NETS

END DESIGN
