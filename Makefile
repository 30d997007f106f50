include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMP = python3 scripts/stamp.py
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TILE := hisq_tile
TILE_DIR ?= build/tile
TILE_RTL ?= $(call design_files,designs/$(TILE).json)
TILE_SDC := constraints/$(TILE).sdc
TILE_CONSTRAINTS := $(TILE_SDC) $(wildcard constraints/$(TILE)/*.sdc)
TILE_SETTINGS := flow/settings/$(TILE)
TILE_LIBERTY := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
FLOW_COMMON := flow/load.tcl flow/procs.tcl $(TILE_CONSTRAINTS)

export PLATFORM_DIR THREADS
tile_layout = DESIGN=$(TILE) BUILD=$(TILE_DIR) SETTINGS=$(TILE_SETTINGS) SDC=$(TILE_SDC) SDC_MODE=layout

.PHONY: FORCE ci model-test cases-check bench-cluster bench-tile tile-synth tile-floorplan tile-power-grid tile-scan-swap tile-place-global tile-scan-stitch tile-place \
	tile-ci tile-report tile-picture tile-views tile-check-floorplan tile-check-floorplan-fault tile-flow-faults tile-early tile-equiv \
	tile-cts tile-route-global tile-route tile-eco tile-recover tile-finish tile-gds tile-signoff

# every check of the continuous integration, with a count at the end
ci:
	./scripts/ci.sh

# the reference model's own tests, and the committed cases against the model
model-test:
	python3 -m unittest discover -s model

cases-check:
	python3 model/gen_cases.py --check

# the testbench on the RTL, its coverage and its mutants, by the sign-off command, at both levels
bench-cluster:
	$(PIN) signoff run signoff/hisq_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_cluster

bench-tile:
	$(PIN) signoff run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench_tile

# synthesis
$(TILE_DIR)/stamps/synth: $(TILE_RTL) tools/synth.tcl $(TILE_CONSTRAINTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(SYNTH_TOOL) $(THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(TILE_RTL)

$(TILE_DIR)/synth/$(TILE).v: $(TILE_DIR)/stamps/synth
	@mkdir -p $(TILE_DIR)/logs
	SYNTH_TOP=$(TILE) SYNTH_RESET=rst SYNTH_OUT=$(TILE_DIR)/synth SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SDC_MODE=layout \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    $(SYNTHESIZE) > $(TILE_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(TILE_DIR)/logs/synth.log; exit 1; }

tile-synth: $(TILE_DIR)/synth/$(TILE).v

# layout stages, each from the checkpoint before it
# $(call tile-stage,NAME,OUTPUT,INPUT CHECKPOINT,FILES,ENVIRONMENT[,SCRIPT]); the script is flow/NAME.tcl unless given
define tile-stage
$(TILE_DIR)/stamps/$(1): $(if $(3),$(TILE_DIR)/$(3).odb,$(TILE_DIR)/synth/$(TILE).v) $(4) $(FLOW_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(LAYOUT_TOOL) $$(THREADS)

$(TILE_DIR)/$(2).odb: $(TILE_DIR)/stamps/$(1)
	@mkdir -p $(TILE_DIR)/logs
	$$(tile_layout) STAGE_INPUT=$(3) $(5) $$(LAYOUT) $(or $(6),flow/$(1).tcl) > $(TILE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(TILE_DIR)/logs/$(1).log; exit 1; }
endef

# the floorplan's script sizes the core from the synthesized area; a speed grade gives its own
TILE_FLOORPLAN ?= flow/floorplan.tcl
$(eval $(call tile-stage,floorplan,1_floorplan,,$(TILE_FLOORPLAN) $(TILE_SETTINGS)/floorplan.tcl $(TILE_SETTINGS)/scan.tcl,,$(TILE_FLOORPLAN)))
$(eval $(call tile-stage,power_grid,2_power_grid,1_floorplan,flow/power_grid.tcl $(TILE_SETTINGS)/power_grid.tcl))
$(eval $(call tile-stage,scan_swap,3_scan_swap,2_power_grid,flow/scan_swap.tcl $(TILE_SETTINGS)/scan.tcl))
$(eval $(call tile-stage,place_global,4_place_global,3_scan_swap,flow/place_global.tcl $(TILE_SETTINGS)/place.tcl))
$(eval $(call tile-stage,scan_stitch,5_scan_stitch,4_place_global,flow/scan_stitch.tcl $(TILE_SETTINGS)/scan.tcl))
$(eval $(call tile-stage,place_detail,6_place,5_scan_stitch,flow/place_detail.tcl $(TILE_SETTINGS)/place.tcl $(TILE_SETTINGS)/floorplan.tcl))

tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-power-grid: $(TILE_DIR)/2_power_grid.odb
tile-scan-swap: $(TILE_DIR)/3_scan_swap.odb
tile-place-global: $(TILE_DIR)/4_place_global.odb
tile-scan-stitch: $(TILE_DIR)/5_scan_stitch.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-ci: tile-scan-stitch

# clock tree, routing, ECO, leakage recovery and fill, each timed at SS and FF
TILE_ROUTED_COMMON := flow/timing.tcl $(TILE_SETTINGS)/route.tcl
$(eval $(call tile-stage,cts,7_cts,6_place,flow/cts.tcl flow/timing.tcl $(TILE_SETTINGS)/cts.tcl $(CTS_HOOK),STAGE_HOOK=$(CTS_HOOK)))
$(eval $(call tile-stage,route_global,8_route_global,7_cts,flow/route_global.tcl $(TILE_ROUTED_COMMON)))
$(eval $(call tile-stage,route_detail,9_route,8_route_global,flow/route_detail.tcl $(TILE_ROUTED_COMMON)))
$(eval $(call tile-stage,eco,10_eco,9_route,flow/eco.tcl $(TILE_ROUTED_COMMON)))
$(eval $(call tile-stage,recover,11_recover,10_eco,flow/recover.tcl $(TILE_ROUTED_COMMON)))
$(eval $(call tile-stage,finish,12_final,11_recover,flow/finish.tcl $(TILE_SETTINGS)/finish.tcl $(TILE_SETTINGS)/floorplan.tcl $(FINISH_HOOK),STAGE_HOOK=$(FINISH_HOOK)))

tile-cts: $(TILE_DIR)/7_cts.odb
tile-route-global: $(TILE_DIR)/8_route_global.odb
tile-route: $(TILE_DIR)/9_route.odb
tile-eco: $(TILE_DIR)/10_eco.odb
tile-recover: $(TILE_DIR)/11_recover.odb
tile-finish: $(TILE_DIR)/12_final.odb

# the final DEF streamed with the kit's cells
TILE_GDS := $(TILE_DIR)/$(TILE).gds
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_DIR)/stamps/gds: $(TILE_DIR)/12_final.odb flow/gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE_GDS): $(TILE_DIR)/stamps/gds
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(TILE_DIR)/12_final.def --top $(TILE) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) --out $@ > $(TILE_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 30 $(TILE_DIR)/logs/gds.log; exit 1; }
	cat $(TILE_DIR)/logs/gds.log

tile-gds: $(TILE_GDS)

# the whole sign-off of the routed tile at the release bars, which the cluster's sign-off reads;
# SIGNOFF_FLAGS="--release --record" also writes the figures to runs/signoff.csv, after a change that is
# meant to move them, and SIGNOFF_FLAGS= runs without the bars
SIGNOFF_FLAGS ?= --release
tile-signoff: $(TILE_GDS)
	$(PIN) signoff run signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)

# timing, cells and utilization of the placed tile, in each mode
tile-report: $(TILE_DIR)/6_place.odb
	@mkdir -p $(TILE_DIR)/logs
	for mode in func shift layout; do \
	    $(tile_layout) SDC_MODE=$$mode STAGE_INPUT=6_place STAGE_HOOK=$(REPORT_HOOK) $(LAYOUT) flow/report.tcl \
	        > $(TILE_DIR)/logs/report_$$mode.log 2>&1 || { tail -n 30 $(TILE_DIR)/logs/report_$$mode.log; exit 1; }; \
	done
	cat $(TILE_DIR)/reports/6_place/func/summary.rpt

# the picture in the README is this one at a coarser resolution
tile-picture: $(TILE_DIR)/6_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/6_place.def PICTURE=$(TILE_DIR)/6_place.png \
	    openroad -no_init -exit flow/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/6_place.def PICTURE=doc/pictures/hisq_tile_place.png PICTURE_RESOLUTION=0.12 \
	    openroad -no_init -exit flow/picture.tcl >> $(TILE_DIR)/logs/picture.log 2>&1

# abstract and timing views for the cluster, one corner a session, from the final routes and their parasitics
tile-views: $(TILE_DIR)/12_final.odb
	@mkdir -p $(TILE_DIR)/views $(TILE_DIR)/logs
	for corner in SS FF TT; do \
	    $(tile_layout) SDC_MODE=func SDC_VIEWS=1 CORNER=$$corner STAGE_INPUT=12_final STAGE_PARASITICS=$(TILE_DIR)/12_final.spef \
	        $(LAYOUT) flow/views.tcl \
	        > $(TILE_DIR)/logs/views_$$corner.log 2>&1 || { tail -n 30 $(TILE_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# floorplan and scan targets, and the bad case that the check must refuse
tile-check-floorplan: $(TILE_DIR)/6_place.odb
	FLOORPLAN_DEF=$(TILE_DIR)/3_scan_swap.def PLACED_DEF=$(TILE_DIR)/6_place.def SETTINGS=$(TILE_SETTINGS) \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(TILE_DIR)/logs/check_floorplan.log 2>&1 \
	    || { grep -E "^FAIL|^Error" $(TILE_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E "^pass|^check_floorplan" $(TILE_DIR)/logs/check_floorplan.log

tile-check-floorplan-fault:
	@mkdir -p $(TILE_DIR)/logs
	! FLOORPLAN_DEF=tests/cases/floorplan_fault/hisq_tile.def PLACED_DEF=tests/cases/floorplan_fault/hisq_tile.def \
	    SETTINGS=tests/cases/floorplan_fault/settings openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(TILE_DIR)/logs/check_floorplan_fault.log 2>&1
	grep -E "^FAIL|^check_floorplan: [0-9]+ faults" $(TILE_DIR)/logs/check_floorplan_fault.log

# the flow's own checks, each on a deliberate fault
tile-flow-faults: $(TILE_DIR)/4_place_global.odb
	@rm -rf $(TILE_DIR)/faults && mkdir -p $(TILE_DIR)/faults
	cp $(TILE_DIR)/4_place_global.odb $(TILE_DIR)/faults/
	for fault in unmatched:"constraints: .WARNING STA-0366" unconstrained:"constraints leave paths untimed"; do \
	    case=$${fault%%:*}; \
	    ! $(tile_layout) BUILD=$(TILE_DIR)/faults SDC=tests/cases/flow_faults/$$case.sdc STAGE_INPUT=4_place_global \
	        $(LAYOUT) flow/scan_stitch.tcl > $(TILE_DIR)/faults/$$case.log 2>&1 || exit 1; \
	    grep -E "$${fault#*:}" $(TILE_DIR)/faults/$$case.log || exit 1; \
	done
	$(tile_layout) BUILD=$(TILE_DIR)/faults STAGE_INPUT=4_place_global $(LAYOUT) tests/cases/flow_faults/supply_and_macro.tcl \
	    > $(TILE_DIR)/faults/supply_and_macro.log 2>&1
	grep caught $(TILE_DIR)/faults/supply_and_macro.log

# constraints and taps before routing
tile-early: $(TILE_DIR)/6_place.odb
	$(PIN) signoff run signoff/$(TILE).toml --early $(TILE_DIR)/6_place.def --out build/signoff_early_tile

tile-equiv: $(TILE_DIR)/6_place.odb
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_DIR)/6_place.v,$(TILE_DIR)/synth/stages,$(TILE_DIR)/equiv,$(TILE_LIBERTY))
include flow/cluster.mk
include flow/checks.mk
include eco/eco.mk
include eco/checks.mk
include grade_1ghz/grade.mk
include grade_1ghz/bench.mk

# the picture in the README, of the placed cluster
cluster-picture: $(CLUSTER_DIR)/6_place.odb $(TILE_VIEWS)/$(TILE).lef
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER_DIR)/6_place.def PICTURE=doc/pictures/hisq_cluster_place.png \
	    PICTURE_RESOLUTION=0.7 PICTURE_LEFS="$(CLUSTER_MACRO_LEF)" openroad -no_init -exit flow/picture.tcl \
	    > $(CLUSTER_DIR)/logs/picture.log 2>&1

# the routed tile's picture in the README
tile-picture-final: $(TILE_DIR)/12_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_DIR)/12_final.def PICTURE=doc/pictures/hisq_tile_final.png PICTURE_RESOLUTION=0.12 \
	    openroad -no_init -exit flow/picture.tcl > $(TILE_DIR)/logs/picture_final.log 2>&1

# the routed cluster's picture in the README: its floorplan, with the macros, pins and labels but no wires
cluster-picture-final: $(CLUSTER_DIR)/12_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER_DIR)/12_final.def PICTURE=doc/pictures/hisq_cluster_final.png \
	    PICTURE_RESOLUTION=0.7 PICTURE_VIEW=floorplan PICTURE_LEFS="$(CLUSTER_MACRO_LEF)" \
	    openroad -gui -no_init -exit flow/picture.tcl > $(CLUSTER_DIR)/logs/picture_final.log 2>&1

# a release from the committed files: both levels to GDS with their whole sign-off runs, the tile first,
# the project's own checks on the routed databases, and the hand-off
.PHONY: signoff release-checks
signoff:
	$(MAKE) tile-signoff
	$(MAKE) cluster-signoff
	$(MAKE) release-checks

release-checks:
	$(MAKE) tile-size cluster-size
	$(MAKE) cluster-vt-mix $(final_vt_mix)
	$(MAKE) tile-scan-shift TILE_SCAN_NETLIST=$(TILE_DIR)/12_final.v
	$(MAKE) cluster-scan-shift CLUSTER_SCAN_NETLIST=$(CLUSTER_DIR)/12_final.v TILE_SCAN_NETLIST=$(TILE_DIR)/12_final.v
	$(MAKE) cluster-flat-timing
	$(MAKE) bench-four-state
	$(MAKE) bench-monitors
	$(MAKE) handoff
	$(MAKE) handoff-check
	$(MAKE) handoff-check-fault

# what several lanes of the continuous integration read, built once before they start: the patched copies
# and the simulator's file lists of both benches
.PHONY: ci-sources
ci-sources: eco-sources $(SIM_DIR)/files.f $(ECO_SIM_DIR)/files.f g1-sources
