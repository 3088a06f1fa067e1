# Top outside its layout targets. Of the three unnamed cells, the regions
# list beside this case puts the NAND2 _4711_ in merge 0, which makes it the
# band's lowest logic cell, the inverter _4713_ in merge 0 too, which counts
# as a repeater below it, and _4712_ in the status node, which the channel
# ignores.
# expect FAIL top aspect: 900.000 x 300.000 um, aspect 3.000, plan 2.87
# expect FAIL channels: between lanes 12.096, 17.504, 12.096 um, lanes to the band's lowest logic cell 17.750 um (1 repeater of the band below it), at most 12 um
# expect FAIL pin sides: 1 of 6 pins off their edge (links and clk south, ring, ring clock, resets and scan west), first ring_clk north
# expect FAIL lane order: lanes 1 0 2 3 and their link pins out of order from the west, 1 link pin off their lane's own pin, first hdr2_valid
# expect FAIL spare share: 0.00% of 0.6 um2 of cells in 0 clusters, at least 2%
# expect FAIL spare spread: cannot run, no spare clusters
# expect FAIL routing layers: cannot run, the DEF has no signal wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cls_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 16626 BY 1 STEP 54 0 ;
ROW ROW_1095 asap7sc7p5t 1080 296730 FS DO 16626 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_lane1 cls_lane + FIXED ( 10368 8100 ) N ;
    - u_lane0 cls_lane + FIXED ( 222480 8100 ) N ;
    - u_lane2 cls_lane + FIXED ( 440000 8100 ) N ;
    - u_lane3 cls_lane + FIXED ( 652112 8100 ) N ;
    - g_bank\[0\].u_xp.u_ram fakeram_256x128 + FIXED ( 44064 211950 ) FN ;
    - u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 428000 1080 ) N ;
    - g_lane\[0\].u_merge_a.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 110000 211950 ) N ;
    - _4711_ NAND2x1_ASAP7_75t_R + PLACED ( 110000 200000 ) N ;
    - _4713_ INVx1_ASAP7_75t_R + PLACED ( 130000 186000 ) N ;
    - _4712_ INVx1_ASAP7_75t_R + PLACED ( 120000 190000 ) N ;
END COMPONENTS
PINS 6 ;
    - hdr0_valid + NET hdr0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 272480 200 ) N ;
    - hdr1_valid + NET hdr1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 60368 200 ) N ;
    - hdr2_valid + NET hdr2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 491000 200 ) N ;
    - hdr3_valid + NET hdr3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 702112 200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 428000 200 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20040 299958 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
