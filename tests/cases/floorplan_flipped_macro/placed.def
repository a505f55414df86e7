VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genoa_lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2947680 1963840 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6364 BY 1 STEP 460 0 ;
ROW ROW_713 unithd 10120 1950240 FS DO 6364 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_keypoint_table.u_word0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1636220 114240 ) N + HALO 4000 4000 4000 4000 ;
    - u_keypoint_table.u_word1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1636220 1466080 ) FS + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.pixel_line\[0\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 89240 1417120 ) N + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.pixel_line\[1\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 604900 1417120 ) FS + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.pixel_line\[2\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 89240 92480 ) N + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.pixel_line\[3\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 604900 92480 ) N + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.vessel_line\[0\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1120560 1417120 ) FS + HALO 4000 4000 4000 4000 ;
    - u_line_buffers.vessel_line\[1\].u_sram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1120560 92480 ) N + HALO 4000 4000 4000 4000 ;
    - u_reference_map.u_word0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2176260 95200 ) N + HALO 4000 4000 4000 4000 ;
    - u_reference_map.u_word1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2176260 1447040 ) FS + HALO 4000 4000 4000 4000 ;
END COMPONENTS
NETS 3 ;
    - line_0_read_0 ( u_line_buffers.pixel_line\[0\].u_sram.u_macro dout1[0] ) + USE SIGNAL ;
    - line_0_write_0 ( u_line_buffers.pixel_line\[0\].u_sram.u_macro din0[0] ) + USE SIGNAL ;
    - line_0_clock ( u_line_buffers.pixel_line\[0\].u_sram.u_macro clk0 ) ( u_line_buffers.pixel_line\[0\].u_sram.u_macro clk1 ) + USE SIGNAL ;
END NETS
END DESIGN
