# Cases of the repaired BIST command, descriptor queue and cut codewords, at both grades' clock
# periods. A module compiled as a second top beside the bench holds parts of each case's stream
# until a response arrives, stalls bm_ready, resets the read channel and times responses, all at
# the ports.
REPAIR = build/repair
REPAIR_CASES = $(REPAIR)/cases
REPAIR_RUNS = $(REPAIR_CASES)/runs.json
REPAIR_JOBS = 4
REPAIR_ONLY ?=

$(REPAIR_RUNS): tb/repair/repair_cases.py tb/backpressure/stall_cases.py $(wildcard model/mds_model/*.py) model/mds_code.json
	rm -rf $(REPAIR_CASES)
	python3 tb/repair/repair_cases.py generate $(REPAIR_CASES)

# the simulator with the bench that ships, the module beside it and the RTL files in $(1)
repair_simulator = $(XSIM_RUN) $(XSIM_SERIAL) --top mds_tb --top mds_tb_repair $(1) $(MACRO_MODELS) \
    $(XSIM_CELL_MODELS) $(BENCH_FILES) tb/repair/mds_tb_repair.sv

# The case that the bench that ships plays is committed in tests/cases and compared here with
# its generator's output.
.PHONY: repair repair-bad repair-release-bad repair-margins repair-queue-fill
repair: $(REPAIR_RUNS) $(SRC_DESIGN)
	python3 tb/repair/repair_cases.py check tests/cases
	rm -rf $(REPAIR)/runs
	python3 tb/repair/repair_check.py --cases $(REPAIR_CASES) --folder $(REPAIR)/runs --jobs $(REPAIR_JOBS) \
	    --only '$(REPAIR_ONLY)' -- $(call repair_simulator,$(RTL_FILES))

# Outside CI, and printed only: for each stream and period, the last single stall that lost
# nothing and the first that lost something silently (about 7 minutes).
repair-margins: $(REPAIR_RUNS) $(SRC_DESIGN)
	rm -rf $(REPAIR)/margins
	python3 tb/repair/repair_margins.py --cases $(REPAIR_CASES) --folder $(REPAIR)/margins --jobs $(REPAIR_JOBS) \
	    --only '$(REPAIR_ONLY)' -- $(call repair_simulator,$(RTL_FILES))

# The RTL of release 1.5 is rtl/ with release_1_5.patch, and the unrepaired RTL is that with the
# patch that takes the repair out.
RELEASE_PATCH = tb/repair/release_1_5.patch
REPAIR_PATCH = tb/repair/unrepaired.patch
REPAIR_RELEASE = $(REPAIR)/release
REPAIR_RELEASE_FILES = $(addprefix $(REPAIR_RELEASE)/,$(RTL_FILES))
REPAIR_UNREPAIRED = $(REPAIR)/unrepaired
REPAIR_UNREPAIRED_FILES = $(addprefix $(REPAIR_UNREPAIRED)/,$(RTL_FILES))

# Every run on the unrepaired RTL. Each run of the faults that the repair mended must fail with
# its own line, and the others only print what they gave.
repair-bad: $(REPAIR_RUNS) $(SRC_DESIGN) $(RELEASE_PATCH) $(REPAIR_PATCH)
	rm -rf $(REPAIR_UNREPAIRED) && mkdir -p $(REPAIR_UNREPAIRED)
	cp -r rtl $(REPAIR_UNREPAIRED)/
	patch -d $(REPAIR_UNREPAIRED) -p1 --no-backup-if-mismatch < $(RELEASE_PATCH)
	patch -d $(REPAIR_UNREPAIRED) -p1 --no-backup-if-mismatch < $(REPAIR_PATCH)
	python3 tb/repair/repair_check.py --faulty unrepaired --cases $(REPAIR_CASES) --folder $(REPAIR_UNREPAIRED)/runs \
	    --jobs $(REPAIR_JOBS) --only '$(REPAIR_ONLY)' -- $(call repair_simulator,$(REPAIR_UNREPAIRED_FILES))

# The runs of the faults found after release 1.5 on its RTL, where each must fail with its own line.
repair-release-bad: $(REPAIR_RUNS) $(SRC_DESIGN) $(RELEASE_PATCH)
	rm -rf $(REPAIR_RELEASE) && mkdir -p $(REPAIR_RELEASE)
	cp -r rtl $(REPAIR_RELEASE)/
	patch -d $(REPAIR_RELEASE) -p1 --no-backup-if-mismatch < $(RELEASE_PATCH)
	python3 tb/repair/repair_check.py --faulty release --cases $(REPAIR_CASES) --folder $(REPAIR_RELEASE)/runs \
	    --jobs $(REPAIR_JOBS) --only '$(REPAIR_ONLY)' -- $(call repair_simulator,$(REPAIR_RELEASE_FILES))

# The stream that fills the descriptor queue soonest within the bound of Interface, Back-pressure,
# in a stall that begins at END_OF_SCAN: at each period a stall below the derived figure loses
# nothing and one above it loses a descriptor.
QUEUE_FILL = $(REPAIR)/queue_fill
repair-queue-fill: tb/repair/queue_fill.py tb/repair/repair_cases.py tb/repair/repair_check.py $(SRC_DESIGN)
	rm -rf $(QUEUE_FILL)
	python3 tb/repair/queue_fill.py orders
	python3 tb/repair/queue_fill.py generate $(QUEUE_FILL)/cases
	python3 tb/repair/queue_fill.py run --cases $(QUEUE_FILL)/cases --folder $(QUEUE_FILL)/runs --jobs $(REPAIR_JOBS) \
	    -- $(call repair_simulator,$(RTL_FILES))
