# shift simulation of the final netlist: the kit's cell models run with their timing blocks
# off, and the netlist, which sets no time unit, gets the kit's
SCAN_SIM_RUN = $(XSIM_RUN) -nospecify --timescale 1ns/1ps
