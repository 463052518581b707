VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 21600 ) ( 32400 21600 ) ( 32400 0 ) ( 18900 0 ) ( 18900 2160 ) ( 13500 2160 ) ( 13500 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 21330 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_slice_nw aou_slice + FIXED ( 0 10800 ) N ;
- u_slice_sw aou_slice + FIXED ( 0 0 ) FS ;
- u_slice_ne aou_slice + FIXED ( 21600 10800 ) FN ;
- u_slice_se aou_slice + FIXED ( 21600 0 ) S ;
- spine_0 INVx2_ASAP7_75t_SL + PLACED ( 10800 5400 ) N ;
- spine_1 INVx2_ASAP7_75t_SL + PLACED ( 11340 5400 ) N ;
- spine_2 INVx2_ASAP7_75t_R + PLACED ( 11880 5400 ) N ;
- spine_3 INVx2_ASAP7_75t_R + PLACED ( 12420 5400 ) N ;
END COMPONENTS
END DESIGN
