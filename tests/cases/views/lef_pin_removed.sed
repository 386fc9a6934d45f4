# LEF abstract with the pin link_credit removed
/^  PIN link_credit$/,/^  END link_credit$/d
