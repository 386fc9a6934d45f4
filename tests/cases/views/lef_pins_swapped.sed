# LEF abstract with the shapes of link_data[0] and link_data[1] swapped
s/^\(  [A-Z]*\) link_data\[0\]$/\1 link_data[swap]/
s/^\(  [A-Z]*\) link_data\[1\]$/\1 link_data[0]/
s/^\(  [A-Z]*\) link_data\[swap\]$/\1 link_data[1]/
