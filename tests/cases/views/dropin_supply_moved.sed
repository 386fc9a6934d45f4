# LEF abstract with one VSS bump strap one manufacturing grid step (1 nm) east
/^  PIN VSS$/,/^  END VSS$/s/RECT  6.7 42 8 58 ;/RECT  6.701 42 8.001 58 ;/
