VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74736 106920 ) ;
ROW ROW_0_2 asap7sc7p5t 11610 2160 N DO 1129 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 11610 2430 FS DO 1129 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 11610 2700 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bias.u_macro fakeram_256x64 + FIXED ( 36880 62736 ) FN ;
    - u_queues.u_compare_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - u_queues.u_header_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 35760 ) FN ;
    - u_queues.u_operand_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 69360 ) FN ;
    - u_target_store.u_ram.u_macro fakeregfile_64x64 + FIXED ( 28520 76752 ) N ;
    - u_ingress.head_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 70200 ) N ;
    - u_reset_sync.sync_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 74694 2712 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -272 ) ( 272 272 )
        + PLACED ( 40000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_ingress.head_q_reg CLK ) ;
    - req_valid ( PIN req_valid ) ( u_ingress.head_q_reg D ) ;
END NETS
END DESIGN
