VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmu_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99036 66960 ) ;
COMPONENTS 9 ;
    - u_ebuf.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 89586 15660 ) N ;
    - u_ebuf.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 65340 15660 ) N ;
    - u_ebuf.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 41148 15660 ) E ;
    - u_ebuf.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + PLACED ( 16902 15660 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_out.cl_valid SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_out.cl_time\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_rx.in_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
    - u_rx.in_sop SDFHx1_ASAP7_75t_R + PLACED ( 80000 61000 ) N ;
END COMPONENTS
PINS 9 ;
    - lnk_data[0] + NET lnk_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 50000 24 ) N ;
    - lnk_data[128] + NET lnk_data[128] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 98000 66936 ) N ;
    - cl_data[0] + NET cl_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 60000 ) N ;
    - cl_data[200] + NET cl_data[200] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 2000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -12 ) ( 24 12 ) + PLACED ( 30000 24 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 40000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 41000 24 ) N ;
    - lnk_clk + NET lnk_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 99012 66000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -60 -32409 ) ( 60 32409 ) + FIXED ( 50000 33480 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_out.cl_valid SI ) + USE SIGNAL ;
    - chain_0 ( u_out.cl_valid QN ) ( u_rx.in_sop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_out.cl_time\[0\] QN ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_out.cl_valid CLK ) ( u_out.cl_time\[0\] CLK ) + USE SIGNAL ;
    - lnk_clk ( PIN lnk_clk ) ( u_rx.in_sop CLK ) ( u_rx.in_valid CLK ) + USE SIGNAL ;
END NETS
END DESIGN
