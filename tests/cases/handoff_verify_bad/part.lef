# ==============================================================
# part.lef   View changed after its stamp
# ==============================================================

VERSION 5.8 ;
MACRO part
END part
