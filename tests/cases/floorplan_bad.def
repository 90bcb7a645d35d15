VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macrame_msch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198180 99090 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3630 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 1080 97740 FS DO 3630 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_ingress\[0\].u_ingress.u_fifo.u_ram fakeregfile_64x64 + FIXED ( 15508 60000 ) E ;
    - g_ingress\[1\].u_ingress.u_fifo.u_ram fakeregfile_64x64 + FIXED ( 23868 69984 ) FN ;
    - u_ram_a.u_ram fakeregfile_64x64 + FIXED ( 120000 1104 ) FN ;
    - u_csr.flop_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 50000 ) N ;
    - u_select.flop_b SDFHx1_ASAP7_75t_R + PLACED ( 90000 40000 ) N ;
    - u_select.flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 92000 40000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - scan_out_driver_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 50000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 50000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 52000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 54000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 56000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 58000 ) N ;
    - noc_disp_req_valid + NET noc_disp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 60000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 62000 ) N ;
    - dfi_cs[0] + NET dfi_cs[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -300 ) ( 20 300 )
        + FIXED ( 100000 98790 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_select.flop_b CLK ) ( u_select.flop_c CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( u_csr.flop_a CLK ) ;
    - scan_en ( PIN scan_en ) ( u_csr.flop_a SE ) ( u_select.flop_b SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_csr.flop_a SI ) ;
    - rst_n ( PIN rst_n ) ( u_select.flop_b D ) ;
    - chain_0 ( u_csr.flop_a QN ) ( u_select.flop_b SI ) ;
    - chain_1 ( u_select.flop_b QN ) ( scan_out_driver_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_driver_0 Y )
      + ROUTED M8 40 ( 6000 50000 ) ( 6000 58000 ) ;
END NETS
END DESIGN
