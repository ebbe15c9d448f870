VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
VIAS 3 ;
    - via1_2_1600_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_3_1600_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_1600_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 90 50  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal4 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 3780 ) via3_4_1600_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 3780 ) via2_3_1600_440_1_4_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_2_1600_440_1_4_410_410 ;
END SPECIALNETS
END DESIGN
