VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cuphea_lsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155142 744390 ) ;
COMPONENTS 24 ;
    - u_tile0 lsc_tile + FIXED ( 4320 4320 ) N ;
    - u_tile1 lsc_tile + FIXED ( 4320 97200 ) N ;
    - u_tile2 lsc_tile + FIXED ( 4320 190080 ) N ;
    - u_tile3 lsc_tile + FIXED ( 6480 282960 ) N ;
    - u_tile4 lsc_tile + FIXED ( 4320 375840 ) N ;
    - u_tile5 lsc_tile + FIXED ( 4320 476720 ) N ;
    - u_tile6 lsc_tile + FIXED ( 4320 561600 ) S ;
    - u_tile7 lsc_tile + FIXED ( 4320 654480 ) N ;
    - u_ptab0.u_ram fakeregfile_128x64 + FIXED ( 128304 31320 ) N ;
    - u_ptab1.u_ram fakeregfile_128x64 + FIXED ( 128304 124200 ) N ;
    - u_ptab2.u_ram fakeregfile_128x64 + FIXED ( 140000 217080 ) N ;
    - u_ptab3.u_ram fakeregfile_128x64 + FIXED ( 128304 309960 ) N ;
    - u_ptab4.u_ram fakeregfile_128x64 + FIXED ( 128304 402840 ) FN ;
    - u_ptab5.u_ram fakeregfile_128x64 + FIXED ( 128304 503720 ) N ;
    - u_ptab6.u_ram fakeregfile_128x64 + FIXED ( 128304 588600 ) N ;
    - u_ptab7.u_ram fakeregfile_128x64 + FIXED ( 128304 724480 ) N ;
    - input0 BUFx2_ASAP7_75t_R + PLACED ( 2000 14320 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 20000 107200 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 2000 200080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 2000 292960 ) N ;
    - input4 BUFx2_ASAP7_75t_R + PLACED ( 2000 385840 ) N ;
    - input5 BUFx2_ASAP7_75t_R + PLACED ( 2000 486720 ) N ;
    - input6 BUFx2_ASAP7_75t_R + PLACED ( 2000 571600 ) N ;
    - input7 BUFx2_ASAP7_75t_R + PLACED ( 2000 664480 ) N ;
END COMPONENTS
PINS 20 ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 24320 ) N ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 117200 ) N ;
    - lane_valid[2] + NET lane_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 155094 210080 ) N ;
    - lane_valid[3] + NET lane_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 302960 ) N ;
    - lane_valid[4] + NET lane_valid[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 395840 ) N ;
    - lane_valid[5] + NET lane_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 24320 ) N ;
    - lane_valid[6] + NET lane_valid[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 581600 ) N ;
    - lane_valid[7] + NET lane_valid[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 674480 ) N ;
    - l1_req_valid[0] + NET l1_req_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 155094 127200 ) N ;
    - l1_req_valid[1] + NET l1_req_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 155094 220080 ) N ;
    - pt_rd_valid[0] + NET pt_rd_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 60000 48 ) N ;
    - pt_rd_valid[1] + NET pt_rd_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 155094 591600 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -48 ) ( 12 48 )
        + FIXED ( 130000 48 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 48 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 40000 48 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 8000 48 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 90000 48 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 92000 48 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 94000 48 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 30000 48 ) N ;
END PINS
NETS 8 ;
    - lane_valid[0] ( PIN lane_valid[0] ) ( input0 A ) ;
    - lane_valid[1] ( PIN lane_valid[1] ) ( input1 A ) ;
    - lane_valid[2] ( PIN lane_valid[2] ) ( input2 A ) ;
    - lane_valid[3] ( PIN lane_valid[3] ) ( input3 A ) ;
    - lane_valid[4] ( PIN lane_valid[4] ) ( input4 A ) ;
    - lane_valid[5] ( PIN lane_valid[5] ) ( input5 A ) ;
    - lane_valid[6] ( PIN lane_valid[6] ) ( input6 A ) ;
    - lane_valid[7] ( PIN lane_valid[7] ) ( input7 A ) ;
END NETS
END DESIGN
