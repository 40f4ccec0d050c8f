# expect: pin clk_route is at M6
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN path_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128472 78048 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2339 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1080 76680 N DO 2339 BY 1 STEP 54 0 ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -37951 ) ( 60 37951 )
        + LAYER M5 ( -5460 -37951 ) ( -5340 37951 )
        + FIXED ( 125772 39022 ) N ;
    - cfg_margin[15] + NET cfg_margin[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 128376 74124 ) N ;
    - clk_route + NET clk_route + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -96 ) ( 12 96 )
        + FIXED ( 64236 77952 ) N ;
    - score_data[0] + NET score_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2556 77952 ) N ;
    - stat_alias + NET stat_alias + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 128376 74940 ) N ;
    - stat_minimal + NET stat_minimal + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 128376 75132 ) N ;
    - stat_pinned + NET stat_pinned + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 128376 75324 ) N ;
END PINS
END DESIGN
