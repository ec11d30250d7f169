VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gf_engine ;
UNITS DISTANCE MICRONS 1000 ;
# The engine's outline as planned. Only the first and last rows are kept,
# which set the core.
DIEAREA ( 0 0 ) ( 62856 59940 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 1144 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 540 58590 FS DO 1144 BY 1 STEP 54 0 ;
END DESIGN
