VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cls_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 174150 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_636 asap7sc7p5t 1080 172800 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_field\[0\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 13500 51030 ) FN ;
    - g_field\[1\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 60750 51030 ) N ;
    - g_field\[2\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 106002 51030 ) N ;
    - g_field\[3\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 153306 51030 ) N ;
    - g_field\[4\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 13500 103140 ) FN ;
    - g_field\[5\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 60750 103140 ) N ;
    - g_field\[6\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 106002 103140 ) FN ;
    - g_field\[7\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 153306 103140 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 180036 160380 ) N ;
    - reset$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 170046 160650 ) FS ;
    - clockgate$_1 ICGx1_ASAP7_75t_R + PLACED ( 160056 160380 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 100044 173950 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 180036 174108 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50052 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150036 42 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( reset$_DFF_P_ SE ) ( clockgate$_1 SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( reset$_DFF_P_ CLK ) ( clockgate$_1 CLK ) + USE CLOCK ;
    - rst_n ( PIN res_valid ) ( reset$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
