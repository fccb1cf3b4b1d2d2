# Team tool commands that the project's own checks run

# Scan shift simulation of the stitched netlist, four-state and without cell timing
SCAN_SHIFT_SIM := poppy sim -nospecify --threads 4 --top scan_shift_tb

# Tcl sessions that read a finished layout (clock slew at every tree pin, slew gap of each stage)
CHECK_TCL := laypnr -exit
