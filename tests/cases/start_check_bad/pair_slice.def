# ==============================================================
# pair_slice.def   Outline of a slice layout for the start sums
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 28080 ) ;
END DESIGN
