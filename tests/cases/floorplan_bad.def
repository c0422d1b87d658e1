VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quire_sb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122880 122880 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 30000 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 121530 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank_array.g_data_bank\[0\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 18090 20000 ) S ;
    - u_bank_array.g_data_bank\[1\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 90000 20000 ) N ;
    - u_core_reset_sync.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 30000 ) N ;
    - u_core_reset_sync.stage2_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 30000 ) N ;
    - _1000_ BUFx2_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
    - u_csr.enable$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 30000 ) N ;
    - u_core_reset_axi_sync.stage1_q$_DFF_N_ SDFLx1_ASAP7_75t_L + PLACED ( 42000 30000 ) N ;
    - u_csr.timeout_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 44000 30000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 100000 ) N ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 60000 122780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 30000 16 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 2000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 40000 12 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 44000 12 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 119880 1080 ) ;
END SPECIALNETS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.stage1_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( _1000_ A ) + USE SIGNAL ;
    - rst_n_buffered ( _1000_ Y ) ( u_core_reset_sync.stage1_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_reset_sync.stage1_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_csr.enable$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_1_a ( u_csr.enable$_DFFE_PP_ QN ) ( u_core_reset_axi_sync.stage1_q$_DFF_N_ SI ) + USE SIGNAL ;
    - scan_1_b ( u_core_reset_axi_sync.stage1_q$_DFF_N_ QN ) ( u_csr.timeout_q\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_csr.timeout_q\[0\]$_DFFE_PP_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
