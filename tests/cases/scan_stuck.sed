# first scan input of the netlist tied low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
