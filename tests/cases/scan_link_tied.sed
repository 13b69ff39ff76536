# the first scan input in the netlist tied low, which cuts its chain in two
0,/\.SI([^)]*)/s//.SI(1'b0)/
