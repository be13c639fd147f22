# Tie the scan enable of the first scan flop low, so that it loads its data input while the chain shifts
0,/\.SE(scan_enable[^)]*)/s//.SE(1'b0)/
