# LEF abstract with link_credit one manufacturing grid step (1 nm) east
/^  PIN link_credit$/,/^  END link_credit$/s/RECT  91.68 162.456 91.704 162.54 ;/RECT  91.681 162.456 91.705 162.54 ;/
