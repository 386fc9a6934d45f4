# Chain 7 cut from its scan input
s/(test_si\[7\])/(1'b0)/g
