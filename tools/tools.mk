SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl
PNR_RUN = laypnr -exit -no_splash -threads $(FLOW_THREADS)
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS)
GDS_RUN = klayout -zz -r
CHECK_RUN = openroad -exit -no_splash -threads $(FLOW_THREADS)

# repair on extracted wires after detailed routing, which the router offers as one command
export ROUTED_REPAIR = $(TOOLS_DIR)/hooks/routed_repair.tcl
