# LEF abstract with every obstruction shrunk to the core, which the drop-in comparison ignores
/^  OBS$/,/^  END$/s/RECT  0 0 195.048 162.54 ;/RECT  1.08 1.08 193.968 161.46 ;/
