VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 240000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 8000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_lane_0 fbc_lane + PLACED ( 20000 20000 ) FS ;
    - u_lane_1 fbc_lane + PLACED ( 20000 116930 ) N ;
    - u_lane_2 fbc_lane + PLACED ( 166016 20000 ) FS ;
    - u_lane_3 fbc_lane + PLACED ( 166016 116930 ) N ;
    - u_lane_4 fbc_lane + PLACED ( 312032 20000 ) FS ;
    - u_lane_5 fbc_lane + PLACED ( 312032 116930 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
