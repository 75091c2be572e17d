# ==============================================================
# mesh_port_unit.def   Outline of a mesh port unit layout
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mesh_port_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 16200 ) ;
END DESIGN
