# Outline of sce_tile for the channel check's bad input: size only, no pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sce_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 141.264 BY 64.8 ;
  SYMMETRY X Y ;
END sce_tile

END LIBRARY
