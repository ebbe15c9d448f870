VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_list_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3306000 3306000 ) ;
COMPONENTS 7 ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_clk sg13g2_IOPadIn + FIXED ( 350000 140000 ) N ;
    - IO_BOND_u_clk bondpad_70x70 + FIXED ( 355000 70000 ) N ;
    - u_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 338000 ) FW ;
    - u_rst_n sg13g2_IOPadIn + FIXED ( 1500000 600000 ) N ;
    - IO_BOND_u_rst_n bondpad_70x70 + FIXED ( 1505000 70000 ) N ;
    - u_scan_en sg13g2_IOPadIn + FIXED ( 1630000 140000 ) S ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
END PINS
SPECIALNETS 4 ;
    - VDD ( PIN VDD ) ( * vdd ) + USE POWER ;
    - clk ( PIN clk ) ( u_clk pad ) ( IO_BOND_u_clk pad ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_rst_n pad ) ( IO_BOND_u_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_en pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
