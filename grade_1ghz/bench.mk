# The release's bench targets give the simulator +period_ns=1.176 in their recipes, so the speed grade has
# targets of its own. They simulate the same runs on the grade's sources at the period of its design's core
# clock, and with it the crossings between clk and cfg_clk at the grade's ratio.
G1_SIM_DIR := $(G1)/sim
G1_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(G1_CLUSTER_DESIGN))

.PHONY: g1-bench g1-bench-tile g1-bench-four-state g1-bench-limit g1-bench-random-start g1-bench-monitors \
	g1-bench-monitors-fault

# bench, coverage and mutants by the sign-off command, which adds the design's clk period to every run
g1-bench: g1-sources
	$(PIN) signoff run signoff/$(CLUSTER)_1ghz.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_g1

g1-bench-tile: g1-sources
	$(PIN) signoff run signoff/$(TILE)_1ghz.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_g1_tile

# the grade's RTL and bench for the simulator, listed as the ECO's are
$(G1_SIM_DIR)/files.f: $(G1_SRC)/.applied $(G1_CLUSTER_DESIGN)
	@mkdir -p $(G1_SIM_DIR)
	printf '%s\n' $(call design_files,$(G1_CLUSTER_DESIGN)) $(BENCH_CELL_MODEL) > $@
	sed 's|^|$(G1_SRC)/|' $(G1_SRC)/tb/models.f $(G1_SRC)/tb/run.f >> $@

# Each target simulates all its runs even after one has failed, so that it reports every failure at the
# grade's clock. The failed runs are listed in FAILED, and the target fails at its end if any is.
# $(call g1-bench-run,NAME,OPTIONS,LOG,FAILED)
define g1-bench-run
	$(BENCH_SIM) $(2) -f $(G1_SIM_DIR)/files.f +test=$(1) +period_ns=$(G1_PERIOD_NS) > $(3) 2>&1 \
	    && tail -n 1 $(3) | grep -qx "BENCH PASS" \
	    || { tail -n 20 $(3); echo "bench: $(1) did not end in BENCH PASS ($(3))" | tee -a $(4); }
endef

# $(call g1-verdict,FAILED,RUNS)
define g1-verdict
	@test ! -s $(1) || { echo "bench: $(2) runs, failed:"; cat $(1); exit 1; }
	@echo "bench: $(2) of $(2) runs passed"
endef

G1_FOUR_STATE_FAILED := $(G1_SIM_DIR)/four_state.failed
g1-bench-four-state: g1-sources $(G1_SIM_DIR)/files.f
	@rm -f $(G1_FOUR_STATE_FAILED)
	$(foreach run,$(BENCH_RUNS_FOUR_STATE),$(call g1-bench-run,$(run),,$(G1_SIM_DIR)/four_state_$(run).log,$(G1_FOUR_STATE_FAILED))$(newline))
	$(call g1-verdict,$(G1_FOUR_STATE_FAILED),$(words $(BENCH_RUNS_FOUR_STATE)))

# the LIMIT runs in four states
G1_LIMIT_FAILED := $(G1_SIM_DIR)/limit.failed
g1-bench-limit: g1-sources $(G1_SIM_DIR)/files.f
	@rm -f $(G1_LIMIT_FAILED)
	$(foreach run,$(ECO_LIMIT_RUNS),$(call g1-bench-run,$(run),,$(G1_SIM_DIR)/four_state_$(run).log,$(G1_LIMIT_FAILED))$(newline))
	$(call g1-verdict,$(G1_LIMIT_FAILED),$(words $(ECO_LIMIT_RUNS)))

# The seed chooses the design's random start state. The testbench draws its own stimulus from +seed, which
# these runs leave at 1, as the release's runs do.
G1_RANDOM_SEEDS := 1 2 3
G1_RANDOM_FAILED := $(G1_SIM_DIR)/random.failed
g1-bench-random-start: g1-sources $(G1_SIM_DIR)/files.f
	@rm -f $(G1_RANDOM_FAILED)
	$(foreach seed,$(G1_RANDOM_SEEDS),$(foreach run,$(BENCH_RUNS_RANDOM),$(call g1-bench-run,$(run),$(call random_start,$(seed)),$(G1_SIM_DIR)/random_$(seed)_$(run).log,$(G1_RANDOM_FAILED))$(newline)))
	$(call g1-verdict,$(G1_RANDOM_FAILED),$(words $(foreach seed,$(G1_RANDOM_SEEDS),$(BENCH_RUNS_RANDOM))))

# The patched bench's internal monitors bound into the twelve release runs and the eight LIMIT runs in four
# states. Each run must pass and print every count. The latency summary is written to a file rather than
# piped, so that a folder in which no run measured an outer pass fails the target.
G1_MONITOR_DIR := $(G1_SIM_DIR)/monitors
G1_MONITOR_FILES = $$(grep -v binds $(G1_SRC)/tb/monitors.f | sed 's|^|$(G1_SRC)/|')
G1_MONITOR_RUNS := $(BENCH_RUNS) $(ECO_LIMIT_RUNS)
G1_MONITOR_FAILED := $(G1_SIM_DIR)/monitors.failed

# $(call g1-monitor-run,NAME,LOG)
define g1-monitor-run
	$(BENCH_SIM) -f $(G1_SIM_DIR)/files.f $(G1_MONITOR_FILES) $(G1_SRC)/tb/hisq_monitor_binds.sv +test=$(1) \
	    +period_ns=$(G1_PERIOD_NS) > $(2) 2>&1 \
	    && grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2) \
	    $(foreach monitor,$(ECO_MONITOR_COUNTS),&& grep -q "^monitor $(monitor): " $(2)) \
	    || { tail -n 20 $(2); echo "monitors: $(1) did not pass or printed a count short ($(2))" | tee -a $(G1_MONITOR_FAILED); }
endef

g1-bench-monitors: g1-sources $(G1_SIM_DIR)/files.f
	@rm -rf $(G1_MONITOR_DIR) $(G1_MONITOR_FAILED) && mkdir -p $(G1_MONITOR_DIR)
	$(foreach run,$(G1_MONITOR_RUNS),$(call g1-monitor-run,$(run),$(G1_MONITOR_DIR)/$(run).log)$(newline))
	@grep -h "^monitor limit: " $(G1_MONITOR_DIR)/*.log || true
	@awk '$$1 == "FIGURE" && $$2 == "outer_to_reduction_cycles" { n++; if ($$3 > worst) worst = $$3 } \
	    END { if (n == 0) { print "monitors: no run measured an outer pass"; exit 1 } \
	          printf "FIGURE outer_to_reduction_cycles %d (worst of %d runs)\n", worst, n }' $(G1_MONITOR_DIR)/*.log \
	    > $(G1_MONITOR_DIR)/summary.txt || cat $(G1_MONITOR_DIR)/summary.txt >> $(G1_MONITOR_FAILED)
	@cat $(G1_MONITOR_DIR)/summary.txt
	$(call g1-verdict,$(G1_MONITOR_FAILED),$(words $(G1_MONITOR_RUNS)))

# Fault cases, each of which must fail with its monitor's report: the ECO's two (BUSY high for a cycle after
# the last iteration, a tile off column 0 outside its sites), release 1.0's outer-pass limit below the
# design's latency, and its nine values forced inside the design for a cycle.
G1_MONITOR_FAULTS := $(G1_SIM_DIR)/monitor_faults

# $(call g1-fault-run,NAME,FILES,OPTIONS,REPORT)
define g1-fault-run
	! $(BENCH_SIM) -f $(G1_SIM_DIR)/files.f $(G1_MONITOR_FILES) $(2) +test=workload +period_ns=$(G1_PERIOD_NS) $(3) \
	    > $(G1_MONITOR_FAULTS)/$(1).log 2>&1
	grep -m 1 -E "$(4)" $(G1_MONITOR_FAULTS)/$(1).log
endef

g1-bench-monitors-fault: g1-sources $(G1_SIM_DIR)/files.f
	@rm -rf $(G1_MONITOR_FAULTS) && mkdir -p $(G1_MONITOR_FAULTS)
	$(call g1-fault-run,busy_after_last,tests/cases/iteration_limit_monitor_faults/busy_after_last.sv,,limit monitor: iteration [0-9]+ ended in cycle [0-9]+ .* BUSY 1 after it)
	$(call g1-fault-run,inactive_column,tests/cases/iteration_limit_monitor_faults/inactive_column.sv,,mutant monitor: tile 6 not active at column 1 in an array advance)
	$(call g1-fault-run,outer_latency,tests/cases/outer_latency_fault/binds.sv,,outer pass: p.q offered on red_sum [0-9]+ cycles after the last tile beat$(comma) limit 15)
	$(foreach fault,$(MUTANT_FAULTS),$(call g1-fault-run,mutant_$(firstword $(subst /, ,$(fault))),tests/cases/mutant_monitor_faults/faults.sv tests/cases/mutant_monitor_faults/binds.sv,+mutant_fault=$(firstword $(subst /, ,$(fault))),mutant monitor: .*$(lastword $(subst /, ,$(fault))))$(newline))
