# LEF abstract 1,000 um wider than the layout
s/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/
