VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rhe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - cfg_wdata_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - _04066_ sg13g2_or2_1 + PLACED ( 40320 3780 ) N ;
    - hold_repair_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 7560 ) FS ;
    - hold_repair_1 sg13g2_dlygate4sd3_1 + PLACED ( 20160 7560 ) FS ;
    - hold_repair_2 sg13g2_buf_1 + PLACED ( 30240 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 50400 3780 ) N ;
END COMPONENTS
END DESIGN
