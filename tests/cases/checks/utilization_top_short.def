VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pequin_ece ;
UNITS DISTANCE MICRONS 1000 ;
# The top's outline cut from 306 rows to 280 (83.70 to 76.68 um high). Only
# the first and last rows are kept, which set the core.
DIEAREA ( 0 0 ) ( 331560 76680 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 6120 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 540 75870 FS DO 6120 BY 1 STEP 54 0 ;
END DESIGN
