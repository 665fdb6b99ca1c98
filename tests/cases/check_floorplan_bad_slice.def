VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - request_queue.low_half.macro fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - request_queue.high_half.macro fakeregfile_128x64 + FIXED ( 2160 35760 ) FN ;
    - completion_queue.low_half.macro fakeregfile_128x64 + FIXED ( 89480 2160 ) N ;
    - completion_queue.high_half.macro fakeregfile_128x64 + FIXED ( 89480 35760 ) N ;
    - tag_table.g_bank[0].entries.macro fakeregfile_128x64 + FIXED ( 40000 60000 ) N ;
    - tag_table.g_bank[1].entries.macro fakeregfile_128x64 + FIXED ( 48360 60000 ) N ;
    - decode_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 20000 99960 ) N ;
    - lnk_rq_in_valid + NET lnk_rq_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 30000 99960 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 40000 99960 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( 0 0 ) ( 1000 288 ) + FIXED ( 0 50000 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( decode_q_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
