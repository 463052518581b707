VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 10530 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- fast_0 INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
- fast_1 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
- fast_2 NAND2x1_ASAP7_75t_SL + PLACED ( 1620 0 ) FS ;
- fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
- low_0 INVx2_ASAP7_75t_L + PLACED ( 3240 0 ) FS ;
- regular_0 INVx2_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
