# Placed buffers with no rows to define a core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 7560 ) ;
COMPONENTS 10 ;
    - buffer_0 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - buffer_1 sg13g2_buf_1 + PLACED ( 1920 0 ) N ;
    - buffer_2 sg13g2_buf_1 + PLACED ( 3840 0 ) N ;
    - buffer_3 sg13g2_buf_1 + PLACED ( 5760 0 ) N ;
    - buffer_4 sg13g2_buf_1 + PLACED ( 7680 0 ) N ;
    - buffer_5 sg13g2_buf_1 + PLACED ( 0 3780 ) FS ;
    - buffer_6 sg13g2_buf_1 + PLACED ( 1920 3780 ) FS ;
    - buffer_7 sg13g2_buf_1 + PLACED ( 3840 3780 ) FS ;
    - buffer_8 sg13g2_buf_1 + PLACED ( 5760 3780 ) FS ;
    - buffer_9 sg13g2_buf_1 + PLACED ( 7680 3780 ) FS ;
END COMPONENTS
END DESIGN
