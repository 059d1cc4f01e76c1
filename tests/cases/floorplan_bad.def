VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgw_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140832 110160 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 FS DO 2560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 40230 N DO 2560 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 108810 FS DO 2560 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_send.g_payload[0].u_sram.u_macro fakeregfile_64x64 + FIXED ( 9000 40500 ) N ;
- u_send.g_payload[1].u_sram.u_macro fakeregfile_64x64 + FIXED ( 17360 40500 ) N ;
- u_response.u_buffer.g_sram[0].u_sram.u_macro fakeregfile_64x64 + FIXED ( 42000 40500 ) N ;
- u_response.u_buffer.g_sram[1].u_sram.u_macro fakeregfile_64x64 + FIXED ( 50360 40500 ) FN ;
- u_send.g_payload[2].u_sram.u_macro fakeregfile_64x64 + FIXED ( 76000 40500 ) N ;
- u_send.g_payload[3].u_sram.u_macro fakeregfile_64x64 + FIXED ( 84360 40500 ) FN ;
- u_response.u_buffer.g_sram[2].u_sram.u_macro fakeregfile_64x64 + FIXED ( 109000 40500 ) N ;
- u_response.u_buffer.g_sram[3].u_sram.u_macro fakeregfile_64x64 + FIXED ( 117360 40500 ) FN ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) FS ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 31000 1080 ) FS ;
- flop2 SDFHx1_ASAP7_75t_R + PLACED ( 32000 1080 ) FS ;
END COMPONENTS
PINS 5 ;
- eu_desc_valid + NET eu_desc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 70000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 70480 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 70960 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M7 ( -200 -200 ) ( 200 200 ) + FIXED ( 70000 55000 ) N ;
END PINS
NETS 5 ;
- eu_desc_valid ( PIN eu_desc_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0 ( flop0 QN ) ( flop1 SI ) ;
- chain2 ( flop2 QN ) ( PIN scan_out[0] ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ;
END NETS
END DESIGN
