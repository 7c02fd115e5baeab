# Cut one scan chain link

# Tie the scan input of the first scan flop in the netlist low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
