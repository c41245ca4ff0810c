# kelvin_slice abstract two sites (0.864 um) narrower than placed at the same aspect, which widens the top's channel to 10.37 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kelvin_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 119.232 BY 166.86 ;
END kelvin_slice

END LIBRARY
