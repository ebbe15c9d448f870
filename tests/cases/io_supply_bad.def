VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN io_supply_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 42 ;
    - IO_CORNER_SOUTH_WEST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - IO_CORNER_SOUTH_EAST sg13g2_Corner + FIXED ( 680000 140000 ) FN ;
    - IO_CORNER_NORTH_EAST sg13g2_Corner + FIXED ( 680000 680000 ) S ;
    - IO_CORNER_NORTH_WEST sg13g2_Corner + FIXED ( 140000 680000 ) FS ;
    - IO_FILL_SOUTH_0 sg13g2_Filler10000 + FIXED ( 320000 140000 ) N ;
    - IO_FILL_SOUTH_1 sg13g2_Filler10000 + FIXED ( 370000 140000 ) N ;
    - IO_FILL_SOUTH_2 sg13g2_Filler10000 + FIXED ( 420000 140000 ) N ;
    - IO_FILL_SOUTH_3 sg13g2_Filler10000 + FIXED ( 470000 140000 ) N ;
    - IO_FILL_SOUTH_4 sg13g2_Filler10000 + FIXED ( 520000 140000 ) N ;
    - IO_FILL_SOUTH_5 sg13g2_Filler10000 + FIXED ( 570000 140000 ) N ;
    - IO_FILL_SOUTH_6 sg13g2_Filler10000 + FIXED ( 620000 140000 ) N ;
    - IO_FILL_SOUTH_7 sg13g2_Filler2000 + FIXED ( 670000 140000 ) N ;
    - IO_FILL_WEST_0 sg13g2_Filler10000 + FIXED ( 140000 320000 ) FW ;
    - IO_FILL_WEST_1 sg13g2_Filler10000 + FIXED ( 140000 370000 ) FW ;
    - IO_FILL_WEST_2 sg13g2_Filler10000 + FIXED ( 140000 420000 ) FW ;
    - IO_FILL_WEST_3 sg13g2_Filler10000 + FIXED ( 140000 470000 ) FW ;
    - IO_FILL_WEST_4 sg13g2_Filler10000 + FIXED ( 140000 520000 ) FW ;
    - IO_FILL_WEST_5 sg13g2_Filler10000 + FIXED ( 140000 570000 ) FW ;
    - IO_FILL_WEST_6 sg13g2_Filler10000 + FIXED ( 140000 620000 ) FW ;
    - IO_FILL_WEST_7 sg13g2_Filler2000 + FIXED ( 140000 670000 ) FW ;
    - IO_FILL_EAST_0 sg13g2_Filler2000 + FIXED ( 680000 320000 ) W ;
    - u_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 680000 330000 ) W ;
    - IO_BOND_u_iovdd_east bondpad_70x70 + FIXED ( 860000 335000 ) W ;
    - u_host_out_clk sg13g2_IOPadOut30mA + FIXED ( 680000 410000 ) W ;
    - IO_BOND_u_host_out_clk bondpad_70x70 + FIXED ( 860000 415000 ) W ;
    - u_host_out_data_0 sg13g2_IOPadOut30mA + FIXED ( 680000 491000 ) W ;
    - IO_BOND_u_host_out_data_0 bondpad_70x70 + FIXED ( 860000 496000 ) W ;
    - u_iovss_east sg13g2_IOPadIOVss + FIXED ( 680000 571000 ) W ;
    - IO_BOND_u_iovss_east bondpad_70x70 + FIXED ( 860000 576000 ) W ;
    - IO_FILL_EAST_1 sg13g2_Filler4000 + FIXED ( 680000 651000 ) W ;
    - IO_FILL_EAST_2 sg13g2_Filler1000 + FIXED ( 680000 671000 ) W ;
    - IO_FILL_EAST_3 sg13g2_Filler400 + FIXED ( 680000 676000 ) W ;
    - IO_FILL_EAST_4 sg13g2_Filler400 + FIXED ( 680000 678000 ) W ;
    - IO_FILL_NORTH_0 sg13g2_Filler10000 + FIXED ( 320000 680000 ) FS ;
    - u_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 370000 680000 ) FS ;
    - IO_BOND_u_scan_out_0 bondpad_70x70 + FIXED ( 375000 860000 ) FS ;
    - IO_FILL_NORTH_1 sg13g2_Filler10000 + FIXED ( 450000 680000 ) FS ;
    - IO_FILL_NORTH_2 sg13g2_Filler10000 + FIXED ( 500000 680000 ) FS ;
    - IO_FILL_NORTH_3 sg13g2_Filler10000 + FIXED ( 550000 680000 ) FS ;
    - IO_FILL_NORTH_4 sg13g2_Filler10000 + FIXED ( 600000 680000 ) FS ;
    - IO_FILL_NORTH_5 sg13g2_Filler4000 + FIXED ( 650000 680000 ) FS ;
    - IO_FILL_NORTH_6 sg13g2_Filler2000 + FIXED ( 670000 680000 ) FS ;
END COMPONENTS
PINS 5 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - host_out_clk + NET host_out_clk + DIRECTION OUTPUT + USE SIGNAL ;
    - host_out_data[0] + NET host_out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_iovdd_east pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_iovss_east pad ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - host_out_clk ( PIN host_out_clk ) ( u_host_out_clk pad ) ( IO_BOND_u_host_out_clk pad ) + USE CLOCK ;
    - host_out_data[0] ( PIN host_out_data[0] ) ( u_host_out_data_0 pad ) ( IO_BOND_u_host_out_data_0 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_out_0 pad ) ( IO_BOND_u_scan_out_0 pad ) + USE SIGNAL ;
END NETS
END DESIGN
