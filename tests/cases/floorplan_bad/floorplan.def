VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop_0 SDFHx1_ASAP7_75t_R ;
    - flop_1 SDFHx1_ASAP7_75t_R ;
    - flop_2 SDFHx1_ASAP7_75t_R ;
    - flop_3 SDFHx1_ASAP7_75t_R ;
    - flop_4 SDFHx1_ASAP7_75t_R ;
    - flop_5 SDFHx1_ASAP7_75t_R ;
    - flop_6 SDFHx1_ASAP7_75t_R ;
    - flop_7 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
