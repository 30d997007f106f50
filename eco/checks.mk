# Checks of the ECO in the continuous integration.

.PHONY: release-sources-check release-sources-check-fault eco-bench

# The sources that build release 1.0.1 are as released, so that make signoff still rebuilds it.
release-sources-check:
	python3 eco/release_sources.py --list eco/release_sources.sha256

# A copy with one source changed, one removed and one added, and a row of a release's design in tb/pending,
# fails with each of the four.
RELEASE_SOURCES_FAULT := build/eco/release_sources_fault
release-sources-check-fault:
	rm -rf $(RELEASE_SOURCES_FAULT) && mkdir -p $(RELEASE_SOURCES_FAULT)/tools
	cp -r rtl tb model constraints flow scripts designs signoff $(RELEASE_SOURCES_FAULT)/
	cp -r tools/synth.tcl tools/hooks $(RELEASE_SOURCES_FAULT)/tools/
	echo "// deliberate test change" >> $(RELEASE_SOURCES_FAULT)/rtl/hisq_sequencer.sv
	rm $(RELEASE_SOURCES_FAULT)/constraints/hisq_cluster/link.sdc
	echo "deliberate test file" > $(RELEASE_SOURCES_FAULT)/flow/extra.tcl
	echo "hisq_cluster:slack  deliberate test row" >> $(RELEASE_SOURCES_FAULT)/tb/pending
	! python3 eco/release_sources.py --list eco/release_sources.sha256 --root $(RELEASE_SOURCES_FAULT) \
	    > $(RELEASE_SOURCES_FAULT).log 2>&1
	grep -qx "FAIL changed rtl/hisq_sequencer.sv" $(RELEASE_SOURCES_FAULT).log
	grep -qx "FAIL missing constraints/hisq_cluster/link.sdc" $(RELEASE_SOURCES_FAULT).log
	grep -qx "FAIL new flow/extra.tcl" $(RELEASE_SOURCES_FAULT).log
	grep -qx "FAIL changed tb/pending" $(RELEASE_SOURCES_FAULT).log
	cat $(RELEASE_SOURCES_FAULT).log

# the patched cluster's bench, coverage and mutants by the sign-off command
eco-bench: eco-sources
	$(PIN) signoff run signoff/$(CLUSTER)_$(ECO).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_eco

# the patched model's own tests
.PHONY: eco-model-test
eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 -m unittest discover -s model

# The released cluster's bench and coverage without its mutants: its sources are checked as released
# (release-sources-check), and its mutants ran in release 1.0.1's sign-off; the ECO cluster's bench runs them.
.PHONY: bench-cluster-release
bench-cluster-release:
	$(PIN) signoff run signoff/$(CLUSTER).toml --only lock,design,bench,coverage --out build/signoff_bench_cluster

# The LIMIT runs, which the ECO's sign-off takes as a second bench that does not count at a release,
# in the simulator in four states, as release checks and in CI.
ECO_LIMIT_RUNS := limit_lower limit_at_done limit_raise limit_refused limit_timing limit_twice limit_resets limit_last_sum
ECO_RESET_RUNS_corrections := core_reset_access
ECO_RESET_RUNS := $(ECO_RESET_RUNS_$(ECO))
.PHONY: eco-bench-limit
eco-bench-limit: eco-sources
	$(MAKE) eco-bench-four-state BENCH_RUNS_FOUR_STATE="$(ECO_LIMIT_RUNS)"

# the committed cases, the LIMIT case among them, against the patched generator
.PHONY: eco-cases-check
eco-cases-check: eco-sources
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

# The patched bench's internal monitors, the limit monitor and the inactive-tile line among them, bound into
# the twelve release runs and the eight LIMIT runs in four states; each run must pass and print every count.
ECO_MONITOR_DIR := $(ECO_SIM_DIR)/monitors
ECO_MONITOR_COUNTS := $(MONITOR_COUNTS) inactive_tile limit
ECO_MONITOR_FILES = $$(grep -v binds $(ECO_SRC)/tb/monitors.f | sed 's|^|$(ECO_SRC)/|')

# $(call eco-monitor-run,NAME,LOG)
define eco-monitor-run
	$(BENCH_SIM) -f $(ECO_SIM_DIR)/files.f $(ECO_MONITOR_FILES) $(ECO_SRC)/tb/hisq_monitor_binds.sv +test=$(1) \
	    +period_ns=1.176 > $(2) 2>&1 || { tail -n 20 $(2); echo "monitors: $(1) failed in the simulator"; exit 1; }
	grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2) || { tail -n 20 $(2); echo "monitors: $(1) did not pass"; exit 1; }
	$(foreach monitor,$(ECO_MONITOR_COUNTS),grep -q "^monitor $(monitor): " $(2) || { echo "monitors: $(1) printed no $(monitor) count"; exit 1; }$(newline))
endef

.PHONY: eco-bench-monitors eco-bench-monitors-fault
eco-bench-monitors: eco-sources $(ECO_SIM_DIR)/files.f
	@rm -rf $(ECO_MONITOR_DIR) && mkdir -p $(ECO_MONITOR_DIR)
	$(foreach run,$(BENCH_RUNS) $(ECO_LIMIT_RUNS) $(ECO_RESET_RUNS),$(call eco-monitor-run,$(run),$(ECO_MONITOR_DIR)/$(run).log)$(newline))
	@grep -h "^monitor limit: " $(ECO_MONITOR_DIR)/*.log

# A design that stays busy for a cycle after its last iteration must be reported by the limit monitor, and a
# tile that is not active at a column other than 0 by the inactive-tile line (tests/cases/iteration_limit_monitor_faults).
ECO_MONITOR_FAULTS := $(ECO_SIM_DIR)/monitor_faults
eco-bench-monitors-fault: eco-sources $(ECO_SIM_DIR)/files.f
	@rm -rf $(ECO_MONITOR_FAULTS) && mkdir -p $(ECO_MONITOR_FAULTS)
	! $(BENCH_SIM) -f $(ECO_SIM_DIR)/files.f $(ECO_MONITOR_FILES) tests/cases/iteration_limit_monitor_faults/busy_after_last.sv \
	    +test=workload +period_ns=1.176 > $(ECO_MONITOR_FAULTS)/busy_after_last.log 2>&1
	grep -m 1 -E "limit monitor: iteration [0-9]+ ended in cycle [0-9]+ .* BUSY 1 after it" $(ECO_MONITOR_FAULTS)/busy_after_last.log
	! $(BENCH_SIM) -f $(ECO_SIM_DIR)/files.f $(ECO_MONITOR_FILES) tests/cases/iteration_limit_monitor_faults/inactive_column.sv \
	    +test=workload +period_ns=1.176 > $(ECO_MONITOR_FAULTS)/inactive_column.log 2>&1
	grep -m 1 "mutant monitor: tile 6 not active at column 1 in an array advance" $(ECO_MONITOR_FAULTS)/inactive_column.log

# The workload with the vector unit at each VECTOR_MULTIPLIERS from 2 to 6, in four states: the results must
# match the cases at every N, and each run prints the lengths of the vector passes and of the iteration.
ECO_MULTIPLIERS := 2 3 4 5 6
ECO_MULTIPLIER_DIR := $(ECO_SIM_DIR)/multipliers
.PHONY: eco-bench-multipliers eco-bench-reset-access
# $(call multiplier-run,N,LOG)
define multiplier-run
	$(BENCH_SIM) $(call vector_multipliers,$(1)) -f $(ECO_SIM_DIR)/files.f +test=workload +period_ns=1.176 > $(2) 2>&1 \
	    || { tail -n 20 $(2); echo "bench: workload at N = $(1) failed in the simulator"; exit 1; }
	tail -n 1 $(2) | grep -qx "BENCH PASS" || { tail -n 20 $(2); echo "bench: workload at N = $(1) did not pass"; exit 1; }
	grep -qx "vector multipliers $(1)" $(2) || { echo "bench: the run at N = $(1) built another N"; exit 1; }
endef

eco-bench-multipliers: eco-sources $(ECO_SIM_DIR)/files.f
	@rm -rf $(ECO_MULTIPLIER_DIR) && mkdir -p $(ECO_MULTIPLIER_DIR)
	$(foreach count,$(ECO_MULTIPLIERS),$(call multiplier-run,$(count),$(ECO_MULTIPLIER_DIR)/$(count).log)$(newline))
	grep -H "FIGURE" $(ECO_MULTIPLIER_DIR)/*.log

# the register accesses that meet a core reset, in four states; an ECO whose bench has none fails
eco-bench-reset-access: eco-sources
	@test -n "$(ECO_RESET_RUNS)" || { echo "bench: the bench of ECO $(ECO) has no reset-access run"; exit 1; }
	$(MAKE) eco-bench-four-state BENCH_RUNS_FOUR_STATE="$(ECO_RESET_RUNS)"
