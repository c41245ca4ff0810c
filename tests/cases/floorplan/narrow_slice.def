# kelvin_slice outline two sites (0.864 um) narrower than placed at the same aspect, which widens the top's channel to 10.37 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kelvin_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 119232 166860 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
