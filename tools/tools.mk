# every command line of the team's tools; the Makefile calls only these names

CPUS ?= 0-7
THREADS ?= 8
PIN = taskset -c $(CPUS)

# synthesis by script; inputs come from the SYNTH_* variables of the environment
SYNTH_TOOL = gatesyn tools/synth.tcl
SYNTHESIZE = $(PIN) $(SYNTH_TOOL)
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.3

# one stage of the layout, an OpenROAD Tcl script
LAYOUT_TOOL = laypnr -exit
LAYOUT = $(PIN) $(LAYOUT_TOOL)
REPORT_HOOK = tools/hooks/report.tcl

# gate-level simulation, cell models without timing
SIM_THREADS ?= 4
SIMULATE = $(PIN) poppy sim -nospecify --threads $(SIM_THREADS)

# the testbench in the simulator, in four states or from a random two-state start of the design
BENCH_SIM = $(PIN) poppy sim --threads 1 --top hisq_cluster_tb
random_start = --two-state=random:$(1) --two-state-module hisq_cluster --two-state-no-assert
# the bench's design with another VECTOR_MULTIPLIERS; the bench passes it on only with the macro defined
vector_multipliers = -D SET_VECTOR_MULTIPLIERS -G VECTOR_MULTIPLIERS=$(1)

# every tool that the flow and its checks call
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done

# the RTL as reference for the equivalence checker, scan outputs taken off
# $(call equivalence,TOP,RTL,NETLIST,STAGES,FOLDER,LIBERTY)
define equivalence
	@rm -rf $(5) && mkdir -p $(5)/golden $(5)/candidate
	@cp -r $(4) $(5)/stages
	@echo "equivalence: $(3) against the RTL of $(1)"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(6)) --remove-port scan_out -o $(5)/golden/reference.v \
	    --findings $(5)/golden/findings.txt $(2) > $(5)/reference.log 2>&1
	@python3 scripts/without_ports.py scan_out < $(3) > $(5)/candidate/$(1).v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['golden/reference.v', 'golden/reference.v.boxes']" \
	    "  - ['candidate/$(1).v', 'golden/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(PIN) eqcheck --config job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,

# layout behind the placement: the tree builder's own bounds, which OpenROAD's lacks
CTS_HOOK = tools/hooks/cts.tcl
FINISH_HOOK = tools/hooks/finish.tcl
