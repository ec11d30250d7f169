VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pequin_ece ;
UNITS DISTANCE MICRONS 1000 ;
# A top outline of 340 rows (91.8 um of core height), which puts the block
# under the starting utilization. Only the first and last rows are kept, which
# set the core.
DIEAREA ( 0 0 ) ( 331560 92880 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 6120 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 540 92070 FS DO 6120 BY 1 STEP 54 0 ;
END DESIGN
