SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl
PNR_RUN = laypnr -exit -no_splash -threads $(FLOW_THREADS)
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS)
GDS_RUN = klayout -zz -r
CHECK_RUN = openroad -exit -no_splash -threads $(FLOW_THREADS)

# repair on extracted wires after detailed routing, which the router offers as one command
export ROUTED_REPAIR = $(TOOLS_DIR)/hooks/routed_repair.tcl
include $(TOOLS_DIR)/equiv.mk

# four-state simulation: every register and memory starts unknown
XSIM_RUN = poppy sim --seed 1
XSIM_CELL_MODELS = macros/ICGx1_ASAP7_75t_R.sv
XSIM_DEFINE = +define+
# one thread for runs that go side by side: at --build-threads 1 the simulator still keeps a
# second thread busy beside the one that simulates
XSIM_SERIAL = --threads 1 --build-threads 0

# the tools that the flow and its checks call
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
