# ==============================================================
# part.def   Layout whose sign-off read another copy
# ==============================================================

VERSION 5.8 ;
DESIGN part ;
END DESIGN
