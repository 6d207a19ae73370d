# Test input of scripts/check_targets.py, written for tests/test_check_targets.py and not made by the flow.
# Die, tiles and sensor stand where doc/floorplan.rst puts them. Around the sensor's keep-out
# (402.752, 170.048) to (450.752, 218.048) there are a few cells, the sensor's own wire into its M4
# strip, a net that crosses over it on M7, a spine net beside it and supply straps.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 853524 420120 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 13 ;
    - u_tile\[0\] bfc_tile + FIXED ( 2160 2160 ) N ;
    - u_tile\[1\] bfc_tile + FIXED ( 217296 2160 ) N ;
    - u_tile\[2\] bfc_tile + FIXED ( 432432 2160 ) N ;
    - u_tile\[3\] bfc_tile + FIXED ( 647568 2160 ) N ;
    - u_tile\[4\] bfc_tile + FIXED ( 2160 313740 ) FS ;
    - u_tile\[5\] bfc_tile + FIXED ( 217296 313740 ) FS ;
    - u_tile\[6\] bfc_tile + FIXED ( 432432 313740 ) FS ;
    - u_tile\[7\] bfc_tile + FIXED ( 647568 313740 ) FS ;
    - u_sensor thermal_sensor + FIXED ( 406752 174048 ) N ;
    - u_sensor_if.valid_buffer BUFx2_ASAP7_75t_R + PLACED ( 396000 196830 ) N ;
    - u_allocator.grant_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 460000 220050 ) N ;
    - u_spine.repeater INVx2_ASAP7_75t_R + PLACED ( 380000 250020 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 396000 160110 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 440000 150000 ) ( 440000 240000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 300000 160110 ) ( 400000 160110 )
      NEW M5 120 + SHAPE STRIPE ( 396000 150000 ) ( 396000 240000 )
      NEW M5 0 + SHAPE STRIPE ( 396000 230000 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 380000 230000 ) ( 470000 230000 ) ;
    - VDDS ( u_sensor VDDS ) + USE POWER
      + ROUTED M5 984 + SHAPE STRIPE ( 422748 174048 ) ( 422748 214048 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 984 + SHAPE STRIPE ( 414732 174048 ) ( 414732 214048 )
      NEW M7 544 + SHAPE STRIPE ( 414732 150000 ) ( 414732 240000 ) ;
END SPECIALNETS
NETS 3 ;
    - sensor_code_valid ( u_sensor code_valid ) ( u_sensor_if.valid_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 396500 196908 ) ( 406872 196908 ) ;
    - spine_request ( u_spine.repeater Y ) ( u_allocator.grant_reg D ) + USE SIGNAL
      + ROUTED M4 ( 380100 250100 ) ( 460100 250100 ) VIA45 ( * 220150 )
      NEW M4 ( 420000 250100 ) RECT ( -50 -12 50 12 ) ;
    - over_sensor ( u_allocator.grant_reg QN ) ( u_spine.repeater A ) + USE SIGNAL
      + ROUTED M6 ( 425000 150000 ) ( 430000 150000 ) VIA67 ( * 240000 ) VIA67 ( 440000 * ) ;
END NETS
END DESIGN
