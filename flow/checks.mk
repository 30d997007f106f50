CHECKS_DIR ?= build/checks
CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SIMULATE)"
VT_MIX = $(PIN) openroad -no_init -exit scripts/vt_mix.tcl

# $(call vt-mix,DESIGN,REPORT,ENVIRONMENT)
define vt-mix
	@mkdir -p $(dir $(2))
	$(3) VT_DESIGN=$(1) VT_REPORT=$(2) $(VT_MIX) > $(basename $(2)).log 2>&1 \
	    || { grep -E "^Error|^FAIL" $(basename $(2)).log; exit 1; }
	cat $(2)
endef

# $(call scan-shift,TOP,NETLISTS,MODELS,FOLDER)
define scan-shift
	@mkdir -p $(4)
	$(SCAN_SHIFT) --top $(1) $(addprefix --netlist ,$(2)) --models $(3) --out $(4) > $(4).log 2>&1 \
	    || { cat $(4).log; exit 1; }
	cat $(4).log
endef

.PHONY: bench-monitors bench-monitors-fault bench-mutant-monitors-fault tile-vt-mix tile-vt-mix-fault tile-scan-shift tile-scan-shift-fault cluster-vt-mix cluster-scan-shift

# tile, whose DEF and netlist come with the checkpoint of their stage; a database
# before leakage recovery is reported without judging the limits
TILE_VT_DESIGN ?= $(TILE_DIR)/6_place.def
TILE_VT_BEFORE ?=
TILE_SCAN_NETLIST ?= $(TILE_DIR)/6_place.v

tile-vt-mix: $(TILE_VT_DESIGN:.def=.odb) $(TILE_VT_BEFORE:.def=.odb)
	$(if $(TILE_VT_BEFORE),$(call vt-mix,$(TILE_VT_BEFORE),$(CHECKS_DIR)/tile/vt_mix_before.rpt,VT_REPORT_ONLY=1))
	$(call vt-mix,$(TILE_VT_DESIGN),$(CHECKS_DIR)/tile/vt_mix.rpt)

tile-scan-shift: $(TILE_SCAN_NETLIST:.v=.odb)
	$(call scan-shift,$(TILE),$(TILE_SCAN_NETLIST),$(CELL_MODELS),$(CHECKS_DIR)/tile/scan_shift)

# each bad case fails for its own reason, and the case at both limits passes
vt_mix_cases := $(CHECKS_DIR)/vt_mix_cases
tile-vt-mix-fault:
	@mkdir -p $(vt_mix_cases)
	for case in slvt_over:"FAIL SLVT 28.6% of cells, over 28%" rvt_under:"FAIL RVT 28.6% of cells, under 30%"; do \
	    name=$${case%%:*}; \
	    ! VT_DESIGN=tests/cases/vt_mix/$$name.def VT_REPORT=$(vt_mix_cases)/$$name.rpt $(VT_MIX) \
	        > $(vt_mix_cases)/$$name.log 2>&1 || exit 1; \
	    grep -F "$${case#*:}" $(vt_mix_cases)/$$name.log || exit 1; \
	done
	! VT_DESIGN=$(vt_mix_cases)/absent.def VT_REPORT=$(vt_mix_cases)/absent.rpt $(VT_MIX) > $(vt_mix_cases)/absent.log 2>&1
	grep -F "cannot read $(vt_mix_cases)/absent.def" $(vt_mix_cases)/absent.log
	VT_DESIGN=tests/cases/vt_mix/at_limits.def VT_REPORT=$(vt_mix_cases)/at_limits.rpt $(VT_MIX) \
	    > $(vt_mix_cases)/at_limits.log 2>&1
	grep -E "^(RVT|SLVT) |^vt_mix: pass" $(vt_mix_cases)/at_limits.rpt

# a chain cut halfway fails the trace, and a clock gate without its test enable fails the shift
scan_faults := $(CHECKS_DIR)/tile/scan_faults
tile-scan-shift-fault: $(TILE_SCAN_NETLIST:.v=.odb)
	@mkdir -p $(scan_faults)
	for case in cut:"^FAIL chain [0-9]+ stops after" gate:"^FAIL chain [0-9]+: .* [1-9][0-9]* wrong"; do \
	    name=$${case%%:*}; \
	    python3 tests/cases/scan_shift/break.py $$name $(TILE_SCAN_NETLIST) $(scan_faults)/$$name.v || exit 1; \
	    ! $(SCAN_SHIFT) --top $(TILE) --netlist $(scan_faults)/$$name.v --models $(CELL_MODELS) \
	        --out $(scan_faults)/$$name > $(scan_faults)/$$name.log 2>&1 || exit 1; \
	    grep -E "$${case#*:}" $(scan_faults)/$$name.log || exit 1; \
	done

# cluster, with the tile and the SRAMs as macros; the tile's leakage comes from its own report
CLUSTER_DIR ?= build/cluster
CLUSTER_VT_DESIGN ?= $(CLUSTER_DIR)/6_place.def
CLUSTER_VT_BEFORE ?=
CLUSTER_SCAN_NETLIST ?= $(CLUSTER_DIR)/6_place.v
cluster_models = $(CELL_MODELS) $(PLATFORM_DIR)/verilog/fakeram_256x128.v
cluster_macros = VT_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_DIR)/views/hisq_tile.lef" \
	VT_MACRO_LIBERTY="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" VT_MACRO_REPORTS="$(TILE) $(1)"
tile_before_report = $(CHECKS_DIR)/tile/vt_mix$(if $(TILE_VT_BEFORE),_before).rpt

cluster-vt-mix: tile-vt-mix $(CLUSTER_VT_DESIGN:.def=.odb) $(CLUSTER_VT_BEFORE:.def=.odb)
	$(if $(CLUSTER_VT_BEFORE),$(call vt-mix,$(CLUSTER_VT_BEFORE),$(CHECKS_DIR)/cluster/vt_mix_before.rpt,$(call cluster_macros,$(tile_before_report)) VT_REPORT_ONLY=1))
	$(call vt-mix,$(CLUSTER_VT_DESIGN),$(CHECKS_DIR)/cluster/vt_mix.rpt,$(call cluster_macros,$(CHECKS_DIR)/tile/vt_mix.rpt))

cluster-scan-shift: $(CLUSTER_SCAN_NETLIST:.v=.odb) $(TILE_SCAN_NETLIST:.v=.odb)
	$(call scan-shift,hisq_cluster,$(CLUSTER_SCAN_NETLIST) $(TILE_SCAN_NETLIST),$(cluster_models),$(CHECKS_DIR)/cluster/scan_shift)

# the testbench in four states, where no control output may be unknown once reset has acted, and from random starts
SIM_DIR ?= build/sim
BENCH_RUNS_FOUR_STATE ?= registers workload core_reset cfg_reset
BENCH_RUNS_RANDOM ?= registers core_reset
BENCH_CELL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/files.f: designs/hisq_cluster.json tb/run.f tb/models.f
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/hisq_cluster.json > $@
	echo $(BENCH_CELL_MODEL) >> $@
	cat tb/models.f tb/run.f >> $@

# $(call bench-run,NAME,OPTIONS,LOG)
define bench-run
	$(BENCH_SIM) $(2) -f $(SIM_DIR)/files.f +test=$(1) +period_ns=1.176 > $(3) 2>&1 \
	    || { tail -n 20 $(3); echo "bench: $(1) failed in the simulator"; exit 1; }
	tail -n 1 $(3) | grep -qx "BENCH PASS" || { tail -n 20 $(3); echo "bench: $(1) did not end in BENCH PASS"; exit 1; }
endef

bench-four-state: $(SIM_DIR)/files.f
	$(foreach run,$(BENCH_RUNS_FOUR_STATE),$(call bench-run,$(run),,$(SIM_DIR)/four_state_$(run).log)$(newline))

bench-random-start: $(SIM_DIR)/files.f
	$(foreach seed,1 2 3,$(foreach run,$(BENCH_RUNS_RANDOM),$(call bench-run,$(run),$(call random_start,$(seed)) --seed $(seed),$(SIM_DIR)/random_$(seed)_$(run).log)$(newline)))

define newline


endef

# internal monitors bound into the testbench, in all twelve runs; the worst outer-pass latency over them
MONITOR_DIR ?= $(SIM_DIR)/monitors
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/hisq_cluster.json)

MONITOR_COUNTS := outer_latency tile_reset renormalizer square_queue hop_pass

# $(call monitor-run,NAME,BINDS,LOG)
define monitor-run
	$(BENCH_SIM) -f $(SIM_DIR)/files.f $(shell cat tb/monitors.f | grep -v binds) $(2) +test=$(1) +period_ns=1.176 > $(3) 2>&1 \
	    || { tail -n 20 $(3); echo "monitors: $(1) failed in the simulator"; exit 1; }
	grep -qx "BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3) || { tail -n 20 $(3); echo "monitors: $(1) did not pass"; exit 1; }
	$(foreach monitor,$(MONITOR_COUNTS),grep -q "^monitor $(monitor): " $(3) || { echo "monitors: $(1) printed no $(monitor) count"; exit 1; }$(newline))
endef

bench-monitors: $(SIM_DIR)/files.f tb/monitors.f
	@mkdir -p $(MONITOR_DIR)
	$(foreach run,$(BENCH_RUNS),$(call monitor-run,$(run),tb/hisq_monitor_binds.sv,$(MONITOR_DIR)/$(run).log)$(newline))
	@grep "^monitor " $(MONITOR_DIR)/*.log | sed "s|^$(MONITOR_DIR)/||"
	@awk '$$1 == "FIGURE" && $$2 == "outer_to_reduction_cycles" { n++; if ($$3 > worst) worst = $$3 } \
	    END { if (n == 0) { print "monitors: no run measured an outer pass"; exit 1 } \
	          printf "FIGURE outer_to_reduction_cycles %d (worst of %d runs)\n", worst, n }' $(MONITOR_DIR)/*.log \
	    | tee $(MONITOR_DIR)/summary.txt

# a latency limit below the design's must fail the run
# its log stays out of the folder whose logs give the figure
bench-monitors-fault: $(SIM_DIR)/files.f tb/monitors.f
	@mkdir -p $(MONITOR_DIR)/latency_fault
	! $(BENCH_SIM) -f $(SIM_DIR)/files.f $(shell cat tb/monitors.f | grep -v binds) tests/cases/outer_latency_fault/binds.sv \
	    +test=workload +period_ns=1.176 > $(MONITOR_DIR)/latency_fault/workload.log 2>&1
	grep -E "outer pass: p.q offered on red_sum [0-9]+ cycles after the last tile beat, limit 15" \
	    $(MONITOR_DIR)/latency_fault/workload.log

# synthesized standard cells of each level against the specification's ceiling
SIZE_CHECK = python3 scripts/check_size.py
.PHONY: tile-size cluster-size size-fault

tile-size: $(TILE_DIR)/synth/$(TILE).v
	$(SIZE_CHECK) --name $(TILE) --netlist $< --limits signoff/$(TILE).limits.toml

cluster-size: $(CLUSTER_DIR)/synth/$(CLUSTER).v
	$(SIZE_CHECK) --name $(CLUSTER) --netlist $< --limits signoff/$(CLUSTER).limits.toml

# a ceiling below the design's and a missing netlist must both fail
size-fault: $(TILE_DIR)/synth/$(TILE).v
	@mkdir -p $(CHECKS_DIR)
	! $(SIZE_CHECK) --name $(TILE) --netlist $< --limits tests/cases/size_check/low_ceiling.toml > $(CHECKS_DIR)/size_fault.log
	grep -E "^FAIL size: $(TILE) has [0-9,]+ standard cells against the ceiling of 16,000" $(CHECKS_DIR)/size_fault.log
	! $(SIZE_CHECK) --name $(TILE) --netlist $(CHECKS_DIR)/absent.v --limits signoff/$(TILE).limits.toml > $(CHECKS_DIR)/size_absent.log
	grep -F "FAIL size: $(TILE): cannot read its inputs" $(CHECKS_DIR)/size_absent.log

# one value forced inside the design for a cycle, which its mutant monitor must report; each fault with the
# words of its report, a dot for each space
MUTANT_FAULTS := square_queue/square.queue.holds tile_sum/hop.sum vector_sum/vector.sum tile_flush/after.its.last.beat \
	tile_short_reset/reset.of.one.cycle tile_first_beat/does.not.start.a.site idle_request/requests.offered \
	idle_pending/pending.in.the.gather idle_beat/array.beat
MUTANT_FAULT_FILES := $(shell cat tb/monitors.f | grep -v binds) tests/cases/mutant_monitor_faults/faults.sv \
	tests/cases/mutant_monitor_faults/binds.sv

bench-monitors-fault: bench-mutant-monitors-fault

# $(call mutant-fault-run,FAULT,WORDS,LOG)
define mutant-fault-run
	! $(BENCH_SIM) -f $(SIM_DIR)/files.f $(MUTANT_FAULT_FILES) +test=workload +period_ns=1.176 +mutant_fault=$(1) > $(3) 2>&1
	grep -m 1 "mutant monitor: .*$(2)" $(3)
endef

# the logs stand apart from those of bench-monitors, whose summary reads every log of its folder
bench-mutant-monitors-fault: $(SIM_DIR)/files.f tb/monitors.f
	@mkdir -p $(MONITOR_DIR)/mutant_faults
	$(foreach fault,$(MUTANT_FAULTS),$(call mutant-fault-run,$(firstword $(subst /, ,$(fault))),$(lastword $(subst /, ,$(fault))),$(MONITOR_DIR)/mutant_faults/$(firstword $(subst /, ,$(fault))).log)$(newline))
