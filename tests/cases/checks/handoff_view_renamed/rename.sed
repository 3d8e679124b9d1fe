# ---------------------------------------------------------------
# rename.sed  Tile pin stop_fault renamed in LEF and Liberty
# ---------------------------------------------------------------
s/^\(  PIN \|  END \)stop_fault$/\1stop_flag/
s/^\( *pin("\)stop_fault\(") {\)$/\1stop_flag\2/
