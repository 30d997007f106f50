# Checks of the ECO in the continuous integration.

.PHONY: release-sources-check release-sources-check-fault eco-bench

# The sources that build release 1.0.1 are as released, so that make signoff still rebuilds it.
release-sources-check:
	python3 eco/release_sources.py --list eco/release_sources.sha256

# A copy with one source changed, one removed and one added fails with each of the three.
RELEASE_SOURCES_FAULT := build/eco/release_sources_fault
release-sources-check-fault:
	rm -rf $(RELEASE_SOURCES_FAULT) && mkdir -p $(RELEASE_SOURCES_FAULT)/tools
	cp -r rtl tb model constraints flow scripts designs signoff $(RELEASE_SOURCES_FAULT)/
	cp -r tools/synth.tcl tools/hooks $(RELEASE_SOURCES_FAULT)/tools/
	echo "// deliberate test change" >> $(RELEASE_SOURCES_FAULT)/rtl/hisq_sequencer.sv
	rm $(RELEASE_SOURCES_FAULT)/constraints/hisq_cluster/link.sdc
	echo "deliberate test file" > $(RELEASE_SOURCES_FAULT)/flow/extra.tcl
	! python3 eco/release_sources.py --list eco/release_sources.sha256 --root $(RELEASE_SOURCES_FAULT) \
	    > $(RELEASE_SOURCES_FAULT).log 2>&1
	grep -qx "FAIL changed rtl/hisq_sequencer.sv" $(RELEASE_SOURCES_FAULT).log
	grep -qx "FAIL missing constraints/hisq_cluster/link.sdc" $(RELEASE_SOURCES_FAULT).log
	grep -qx "FAIL new flow/extra.tcl" $(RELEASE_SOURCES_FAULT).log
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
.PHONY: eco-bench-limit
eco-bench-limit: eco-sources
	$(MAKE) eco-bench-four-state BENCH_RUNS_FOUR_STATE="$(ECO_LIMIT_RUNS)"

# the committed cases, the LIMIT case among them, against the patched generator
.PHONY: eco-cases-check
eco-cases-check: eco-sources
	cd $(ECO_SRC) && python3 model/gen_cases.py --check
