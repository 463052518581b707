# slice layout whose bias table macro is missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113184 106920 ) ;
COMPONENTS 5 ;
    - u_queues.u_compare_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_queues.u_header_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 35760 ) FN ;
    - u_queues.u_operand_ram.u_macro fakeregfile_128x64 + FIXED ( 2160 69360 ) FN ;
    - u_target_store.u_ram.u_macro fakeregfile_64x64 + FIXED ( 28520 76752 ) N ;
    - u_issue.issue_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30996 49410 ) FS ;
END COMPONENTS
END DESIGN
