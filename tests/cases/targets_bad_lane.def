# Lane outside every layout target
# expect FAIL utilization: 8.1% of the core in cells, taps and memories, target 63% within 3 points either way (cells fill 0.0% of the 17321 um2 free of memories and halos)
# expect FAIL partition aspect: 200.016 x 99.900 um, aspect 2.002, plan 1.15
# expect FAIL pin sides: 1 of 3 pins off their edge (header and result south, banks north), first hdr_valid north
# expect FAIL SLVT share: 85.7% of 7 cells (98.4% of their area), at most 35%
# expect FAIL spare share: 1.59% of 2.8 um2 of cells in 1 cluster, at least 2%
# expect FAIL spare spread: farthest point (199, 99) is 219.2 um from a cluster, 99.4% of the free core beyond 11 um
# expect FAIL routing layers: M2 M3 M6 M7 used by 2 routed nets, only M1 to M6 allowed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cls_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 FS DO 3664 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA23_1_2_36_36 + RECT M2 ( -32 -9 ) ( 32 9 ) + RECT M3 ( -27 -14 ) ( 27 14 ) + RECT V2 ( 9 -9 ) ( 27 9 ) + RECT V2 ( -27 -9 ) ( -9 9 ) ;
END VIAS
COMPONENTS 8 ;
    - g_field\[0\].u_search.u_node_mem.u_ram fakeram7_64x256 + FIXED ( 13500 30240 ) FN ;
    - spare_0_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop0 SDFHx4_ASAP7_75t_SL + PLACED ( 100008 50220 ) N ;
    - flop1 SDFHx4_ASAP7_75t_SL + PLACED ( 102006 50220 ) N ;
    - flop2 SDFHx4_ASAP7_75t_SL + PLACED ( 104004 50220 ) N ;
    - flop3 SDFHx4_ASAP7_75t_SL + PLACED ( 106002 50220 ) N ;
    - flop4 SDFHx4_ASAP7_75t_SL + PLACED ( 108000 50220 ) N ;
    - flop5 SDFHx4_ASAP7_75t_SL + PLACED ( 109998 50220 ) N ;
END COMPONENTS
PINS 3 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50052 99858 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150036 42 ) N ;
    - req_a_valid + NET req_a_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100044 99858 ) N ;
END PINS
NETS 2 ;
    - hdr_valid ( PIN hdr_valid ) ( flop0 D ) + USE SIGNAL
      + ROUTED M2 ( 50052 50355 ) ( 100116 * ) VIA23_1_2_36_36
      NEW M3 ( 50052 50355 ) ( * 99858 ) ;
    - flop_chain ( flop0 QN ) ( flop1 D ) + USE SIGNAL
      + ROUTED M6 ( 101000 50355 ) ( 103000 * ) VIA67 ;
END NETS
END DESIGN
