CLUSTER := hisq_cluster
CLUSTER_DIR ?= build/cluster
CLUSTER_RTL ?= $(call design_files,designs/$(CLUSTER).json)
CLUSTER_SDC := constraints/$(CLUSTER).sdc
CLUSTER_CONSTRAINTS := $(CLUSTER_SDC) $(wildcard constraints/$(CLUSTER)/*.sdc)
CLUSTER_SETTINGS := flow/settings/$(CLUSTER)
TILE_VIEWS ?= $(TILE_DIR)/views
CLUSTER_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/$(TILE).lef
CLUSTER_MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/$(TILE)_ss.lib
CLUSTER_FLOW_COMMON := flow/load.tcl flow/procs.tcl flow/cluster/procs.tcl $(CLUSTER_SETTINGS)/macros.tcl \
	$(CLUSTER_CONSTRAINTS) $(CLUSTER_MACRO_LEF) $(CLUSTER_MACRO_LIBERTY)
cluster_layout = DESIGN=$(CLUSTER) BUILD=$(CLUSTER_DIR) SETTINGS=$(CLUSTER_SETTINGS) SDC=$(CLUSTER_SDC) SDC_MODE=layout \
	TILE_VIEWS=$(TILE_VIEWS)
cluster_check = PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(CLUSTER_SETTINGS) TILE_VIEWS=$(TILE_VIEWS)

.PHONY: cluster-synth cluster-floorplan cluster-power-grid cluster-scan-swap cluster-place-global cluster-scan-stitch \
	cluster-place cluster-cts cluster-global-route cluster-route cluster-eco cluster-recover cluster-finish cluster-gds cluster-signoff cluster-ci cluster-report cluster-bumps cluster-check-bumps cluster-check-floorplan \
	cluster-check-floorplan-fault cluster-early

# synthesis of the top; the tile and the SRAMs are cells of their Liberty views
$(CLUSTER_DIR)/stamps/synth: $(CLUSTER_RTL) tools/synth.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_MACRO_LIBERTY) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(SYNTH_TOOL) $(THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(CLUSTER_RTL)

$(CLUSTER_DIR)/synth/$(CLUSTER).v: $(CLUSTER_DIR)/stamps/synth
	@mkdir -p $(CLUSTER_DIR)/logs
	SYNTH_TOP=$(CLUSTER) SYNTH_RESET="rst_n cfg_rst_n" SYNTH_OUT=$(CLUSTER_DIR)/synth \
	SYNTH_RTL="$(filter-out rtl/$(TILE).sv,$(CLUSTER_RTL))" SYNTH_SDC=$(CLUSTER_SDC) SDC_MODE=layout \
	SYNTH_MACRO_LIBERTY="$(CLUSTER_MACRO_LIBERTY)" SYNTH_MACRO_LEF="$(CLUSTER_MACRO_LEF)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    $(SYNTHESIZE) > $(CLUSTER_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(CLUSTER_DIR)/logs/synth.log; exit 1; }

cluster-synth: $(CLUSTER_DIR)/synth/$(CLUSTER).v

# the stamp leaves out the cores that a run is pinned to, so CPUS may differ between runs
# $(call cluster-stage,NAME,OUTPUT,INPUT CHECKPOINT,SCRIPT,FILES,ENVIRONMENT)
define cluster-stage
$(CLUSTER_DIR)/stamps/$(1): $(if $(3),$(CLUSTER_DIR)/$(3).odb,$(CLUSTER_DIR)/synth/$(CLUSTER).v) $(4) $(5) $(CLUSTER_FLOW_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(LAYOUT_TOOL) $$(THREADS) $(6)

$(CLUSTER_DIR)/$(2).odb: $(CLUSTER_DIR)/stamps/$(1)
	@mkdir -p $(CLUSTER_DIR)/logs
	$$(cluster_layout) $(6) STAGE_INPUT=$(3) $$(LAYOUT) $(4) > $(CLUSTER_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(CLUSTER_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call cluster-stage,floorplan,1_floorplan,,flow/cluster/floorplan.tcl,$(CLUSTER_SETTINGS)/floorplan.tcl))
$(eval $(call cluster-stage,power_grid,2_power_grid,1_floorplan,flow/cluster/power_grid.tcl,$(CLUSTER_SETTINGS)/floorplan.tcl $(CLUSTER_SETTINGS)/power_grid.tcl))
$(eval $(call cluster-stage,scan_swap,3_scan_swap,2_power_grid,flow/scan_swap.tcl,$(CLUSTER_SETTINGS)/scan.tcl))
$(eval $(call cluster-stage,place_global,4_place_global,3_scan_swap,flow/place_global.tcl,$(CLUSTER_SETTINGS)/place.tcl))
$(eval $(call cluster-stage,scan_stitch,5_scan_stitch,4_place_global,flow/cluster/scan_stitch.tcl,$(CLUSTER_SETTINGS)/scan.tcl))
$(eval $(call cluster-stage,place_detail,6_place,5_scan_stitch,flow/place_detail.tcl,$(CLUSTER_SETTINGS)/place.tcl $(CLUSTER_SETTINGS)/floorplan.tcl))

# from the clock tree on, both corners in each session, and the constraints with the tree built
CLUSTER_LATE_COMMON := flow/cluster/load.tcl $(CLUSTER_SETTINGS)/floorplan.tcl $(CLUSTER_SETTINGS)/place.tcl $(TILE_VIEWS)/$(TILE)_ff.lib
$(eval $(call cluster-stage,cts,7_cts,6_place,flow/cluster/cts.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/cts.tcl $(CTS_HOOK),STAGE_HOOK=$(CTS_HOOK)))
$(eval $(call cluster-stage,global_route,8_global_route,7_cts,flow/cluster/global_route.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl,CLOCK_TREE_BUILT=1))
$(eval $(call cluster-stage,route,9_route,8_global_route,flow/cluster/route.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl,CLOCK_TREE_BUILT=1))
$(eval $(call cluster-stage,eco,10_eco,9_route,flow/cluster/eco.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl,CLOCK_TREE_BUILT=1))
$(eval $(call cluster-stage,recover,11_recover,10_eco,flow/cluster/recover.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl,CLOCK_TREE_BUILT=1))
$(eval $(call cluster-stage,finish,12_final,11_recover,flow/cluster/finish.tcl,$(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl $(FINISH_HOOK),CLOCK_TREE_BUILT=1 STAGE_HOOK=$(FINISH_HOOK)))

# the final DEF streamed with the kit's cells and the tile's own layout; the SRAMs have none and stay black boxes
CLUSTER_GDS := $(CLUSTER_DIR)/$(CLUSTER).gds
$(CLUSTER_DIR)/stamps/gds: $(CLUSTER_DIR)/12_final.odb flow/gds.py $(TILE_GDS) $(TILE_VIEWS)/$(TILE).lef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(CLUSTER_GDS): $(CLUSTER_DIR)/stamps/gds
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(CLUSTER_DIR)/12_final.def --top $(CLUSTER) \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(CLUSTER_MACRO_LEF)) \
	    $(addprefix --cells ,$(KIT_GDS) $(TILE_GDS)) --black-box fakeram_256x128 --out $@ > $(CLUSTER_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 30 $(CLUSTER_DIR)/logs/gds.log; exit 1; }
	cat $(CLUSTER_DIR)/logs/gds.log

# The whole sign-off of the cluster takes much of the machine's memory: start it alone, on four cores.
cluster-signoff: $(CLUSTER_GDS)
	$(PIN) signoff run signoff/$(CLUSTER).toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(CLUSTER)

cluster-floorplan: $(CLUSTER_DIR)/1_floorplan.odb
cluster-power-grid: $(CLUSTER_DIR)/2_power_grid.odb
cluster-scan-swap: $(CLUSTER_DIR)/3_scan_swap.odb
cluster-place-global: $(CLUSTER_DIR)/4_place_global.odb
cluster-scan-stitch: $(CLUSTER_DIR)/5_scan_stitch.odb
cluster-place: $(CLUSTER_DIR)/6_place.odb
cluster-cts: $(CLUSTER_DIR)/7_cts.odb
cluster-global-route: $(CLUSTER_DIR)/8_global_route.odb
cluster-route: $(CLUSTER_DIR)/9_route.odb
cluster-eco: $(CLUSTER_DIR)/10_eco.odb
cluster-recover: $(CLUSTER_DIR)/11_recover.odb
cluster-finish: $(CLUSTER_DIR)/12_final.odb
cluster-gds: $(CLUSTER_GDS)
cluster-ci: cluster-place-global

# timing, cells and utilization of the placed cluster, in each mode
cluster-report: $(CLUSTER_DIR)/6_place.odb
	@mkdir -p $(CLUSTER_DIR)/logs
	for mode in func shift layout; do \
	    $(cluster_layout) SDC_MODE=$$mode STAGE_INPUT=6_place STAGE_HOOK=$(REPORT_HOOK) $(LAYOUT) flow/report.tcl \
	        > $(CLUSTER_DIR)/logs/report_$$mode.log 2>&1 || { tail -n 30 $(CLUSTER_DIR)/logs/report_$$mode.log; exit 1; }; \
	done
	cat $(CLUSTER_DIR)/reports/6_place/func/summary.rpt

# the bump feed points, generated by the grid stage, are committed for the sign-off's IR drop
cluster-bumps: $(CLUSTER_DIR)/2_power_grid.odb
	cp $(CLUSTER_DIR)/power_sources.toml signoff/$(CLUSTER).bumps.toml

cluster-check-bumps: $(CLUSTER_DIR)/2_power_grid.odb
	cmp $(CLUSTER_DIR)/power_sources.toml signoff/$(CLUSTER).bumps.toml

# floorplan, pin and scan targets, and the bad case that the check must refuse
cluster-check-floorplan: $(CLUSTER_DIR)/6_place.odb
	$(cluster_check) PLACED_DEF=$(CLUSTER_DIR)/6_place.def openroad -no_init -exit scripts/check_cluster_floorplan.tcl

cluster-check-floorplan-fault: $(CLUSTER_DIR)/6_place.odb
	$(cluster_check) PLACED_DEF=$(CLUSTER_DIR)/6_place.def FAULT_DEF=$(CLUSTER_DIR)/floorplan_fault.def \
	    openroad -no_init -exit tests/cases/cluster_floorplan_fault/break.tcl > $(CLUSTER_DIR)/logs/floorplan_fault.log 2>&1
	! $(cluster_check) PLACED_DEF=$(CLUSTER_DIR)/floorplan_fault.def \
	    openroad -no_init -exit scripts/check_cluster_floorplan.tcl > $(CLUSTER_DIR)/logs/check_floorplan_fault.log 2>&1
	grep -q "FAIL pin clk on the west edge" $(CLUSTER_DIR)/logs/check_floorplan_fault.log
	grep -q "FAIL pair .* not MY and R0" $(CLUSTER_DIR)/logs/check_floorplan_fault.log
	grep -q "FAIL tiles of column 2 are not aligned" $(CLUSTER_DIR)/logs/check_floorplan_fault.log

# constraints and taps before routing
cluster-early: $(CLUSTER_DIR)/6_place.odb
	signoff run signoff/$(CLUSTER).toml --early $(CLUSTER_DIR)/6_place.def --out build/signoff_early_cluster

# the routed tile's views, one corner a session, typical too for the cluster's sign-off
$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib &: $(TILE_DIR)/12_final.odb
	$(MAKE) tile-views

# flat timing across the levels: both final netlists, each level's parasitics, the tile's under each copy
FLAT_DIR := $(CLUSTER_DIR)/flat_timing
FLAT_CLUSTER_NETLIST ?= $(CLUSTER_DIR)/12_final.v
FLAT_CLUSTER_SPEF ?= $(CLUSTER_DIR)/12_final.spef
FLAT_TILE_NETLIST ?= $(TILE_DIR)/12_final.v
FLAT_TILE_SPEF ?= $(TILE_DIR)/12_final.spef
flat_timing = FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF)

.PHONY: cluster-flat-timing cluster-flat-timing-fault cluster-stage-picture

cluster-flat-timing: $(CLUSTER_DIR)/12_final.odb
	@mkdir -p $(FLAT_DIR)
	for mode in func shift; do \
	    $(flat_timing) FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_DIR)/$$mode.rpt $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.log 2>&1 \
	        || { grep -E "^(Error|flat timing)" $(FLAT_DIR)/$$mode.log; cat $(FLAT_DIR)/$$mode.rpt 2> /dev/null; exit 1; }; \
	done
	cat $(FLAT_DIR)/func.rpt $(FLAT_DIR)/shift.rpt

# a tile SPEF whose net the tile does not have must stop the flat timing
cluster-flat-timing-fault: $(CLUSTER_DIR)/12_final.odb
	@mkdir -p $(FLAT_DIR)
	! $(flat_timing) FLAT_TILE_SPEF=tests/cases/flat_timing/bad_tile.spef FLAT_MODE=func FLAT_REPORT=$(FLAT_DIR)/fault.rpt \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/fault.log 2>&1
	grep -E "flat timing: cannot read: .*bad_tile.spef: there is no net" $(FLAT_DIR)/fault.log

# a picture of any stage, STAGE=12_final by default, for reading congestion and placement
STAGE ?= 12_final
cluster-stage-picture: $(CLUSTER_DIR)/$(STAGE).odb
	@mkdir -p $(CLUSTER_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER_DIR)/$(STAGE).def PICTURE=$(CLUSTER_DIR)/pictures/$(STAGE).png \
	    PICTURE_RESOLUTION=0.1 PICTURE_LEFS="$(CLUSTER_MACRO_LEF)" $(PIN) openroad -no_init -exit flow/picture.tcl \
	    > $(CLUSTER_DIR)/logs/stage_picture.log 2>&1

# parasitics of the final routes at each sign-off corner, one session a corner, for the chip's timing and the
# cluster's views; $(call corner-parasitics,FOLDER,DESIGN)
define corner-parasitics
$(1)/stamps/parasitics: $(1)/12_final.odb flow/parasitics.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(LAYOUT_TOOL) $$(THREADS)

$(1)/12_final_ss.spef $(1)/12_final_ff.spef &: $(1)/stamps/parasitics
	@mkdir -p $(1)/logs
	for corner in SS FF; do \
	    DESIGN=$(2) BUILD=$(1) CORNER=$$$$corner STAGE_INPUT=12_final $$(LAYOUT) flow/parasitics.tcl \
	        > $(1)/logs/parasitics_$$$$corner.log 2>&1 || { tail -n 30 $(1)/logs/parasitics_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call corner-parasitics,$(TILE_DIR),$(TILE)))
$(eval $(call corner-parasitics,$(CLUSTER_DIR),$(CLUSTER)))

# the cluster's own views for the chip, one corner a session with that corner's parasitics, each with the clocks'
# mean arrival at the registers, and its constraints in each mode
CLUSTER_HANDOFF_VIEWS := $(CLUSTER_DIR)/views/$(CLUSTER).lef \
	$(foreach corner,ss ff,$(CLUSTER_DIR)/views/$(CLUSTER)_$(corner).lib $(CLUSTER_DIR)/views/$(CLUSTER)_$(corner)_clocks.rpt) \
	$(foreach mode,func shift,$(CLUSTER_DIR)/views/$(CLUSTER)_$(mode).sdc)
$(CLUSTER_DIR)/stamps/views: $(CLUSTER_DIR)/12_final.odb $(CLUSTER_DIR)/12_final_ss.spef $(CLUSTER_DIR)/12_final_ff.spef \
	flow/cluster/views.tcl flow/cluster/constraints.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(CLUSTER_HANDOFF_VIEWS) &: $(CLUSTER_DIR)/stamps/views
	@mkdir -p $(CLUSTER_DIR)/views $(CLUSTER_DIR)/logs
	for corner in SS FF; do \
	    $(cluster_layout) SDC_MODE=func SDC_VIEWS=1 CORNER=$$corner CLOCK_TREE_BUILT=1 STAGE_INPUT=12_final \
	        $(LAYOUT) flow/cluster/views.tcl > $(CLUSTER_DIR)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 30 $(CLUSTER_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    $(cluster_layout) SDC_MODE=$$mode CORNER=SS CLOCK_TREE_BUILT=1 STAGE_INPUT=12_final \
	        $(LAYOUT) flow/cluster/constraints.tcl > $(CLUSTER_DIR)/logs/constraints_$$mode.log 2>&1 \
	        || { tail -n 30 $(CLUSTER_DIR)/logs/constraints_$$mode.log; exit 1; }; \
	done

.PHONY: cluster-views handoff
cluster-views: $(CLUSTER_HANDOFF_VIEWS)

# what chip integration takes: layout, abstract, timing views, netlist, parasitics at each corner and constraints of
# the cluster, the tile's own, which the cluster's GDS and netlist hold, and the Vt-mix and leakage reports of both levels
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss ff
final_vt_mix = TILE_VT_DESIGN=$(TILE_DIR)/12_final.def TILE_VT_BEFORE=$(TILE_DIR)/10_eco.def \
	CLUSTER_VT_DESIGN=$(CLUSTER_DIR)/12_final.def CLUSTER_VT_BEFORE=$(CLUSTER_DIR)/10_eco.def
handoff: $(CLUSTER_HANDOFF_VIEWS) $(CLUSTER_GDS) $(TILE_VIEWS)/$(TILE).lef \
	$(foreach level,$(TILE_DIR) $(CLUSTER_DIR),$(foreach corner,$(HANDOFF_CORNERS),$(level)/12_final_$(corner).spef))
	$(MAKE) cluster-vt-mix $(final_vt_mix)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/$(CLUSTER) $(HANDOFF_DIR)/$(TILE)
	cp $(CLUSTER_HANDOFF_VIEWS) $(CLUSTER_GDS) $(HANDOFF_DIR)/$(CLUSTER)/
	cp $(CLUSTER_DIR)/12_final.v $(HANDOFF_DIR)/$(CLUSTER)/$(CLUSTER).v
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
	    $(TILE_GDS) $(HANDOFF_DIR)/$(TILE)/
	cp $(TILE_DIR)/12_final.v $(HANDOFF_DIR)/$(TILE)/$(TILE).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(CLUSTER_DIR)/12_final_$$corner.spef $(HANDOFF_DIR)/$(CLUSTER)/$(CLUSTER)_$$corner.spef && \
	    cp $(TILE_DIR)/12_final_$$corner.spef $(HANDOFF_DIR)/$(TILE)/$(TILE)_$$corner.spef || exit 1; \
	done
	cp $(CHECKS_DIR)/cluster/vt_mix.rpt $(CHECKS_DIR)/cluster/vt_mix_before.rpt $(HANDOFF_DIR)/$(CLUSTER)/
	cp $(CHECKS_DIR)/tile/vt_mix.rpt $(CHECKS_DIR)/tile/vt_mix_before.rpt $(HANDOFF_DIR)/$(TILE)/
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS && cat SHA256SUMS

# The hand-off as chip integration reads it: every view present and as summed, the constraints standing alone,
# the cluster's abstract and timing view linked as the one instance of a wrapper with the kit alone, and
# its port budgets timed against the timing view, setup at SS and hold at FF.
HANDOFF_CHECK = $(PIN) openroad -no_init -exit scripts/handoff_check.tcl
HANDOFF_CONSTRAINTS = $(PIN) sta -no_splash -exit scripts/handoff_constraints.tcl
HANDOFF_CHECK_DIR = $(CHECKS_DIR)/handoff
handoff_check = HANDOFF_WRAPPER=scripts/handoff_slot.v
.PHONY: handoff-check handoff-check-fault

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	cd $(HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS
	for mode in func shift; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) MODE=$$mode $(HANDOFF_CONSTRAINTS) > $(HANDOFF_CHECK_DIR)/constraints_$$mode.log 2>&1 \
	        || { grep -E "^(FAIL|Error)" $(HANDOFF_CHECK_DIR)/constraints_$$mode.log; exit 1; }; \
	    grep "^handoff_constraints" $(HANDOFF_CHECK_DIR)/constraints_$$mode.log; \
	done
	for corner in SS FF; do \
	    $(handoff_check) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/$$corner.log 2>&1 \
	        || { grep -E "^(FAIL|Error|handoff_check)" $(HANDOFF_CHECK_DIR)/$$corner.log; exit 1; }; \
	    grep -A 30 "^group" $(HANDOFF_CHECK_DIR)/$$corner.log; \
	done

# a timing view without one pin, a missing view, a timing view cut off halfway, one whose output is 1 ns
# late, one with an output pin that has no arc, constraints that source a file, a clocks report without a clock, with a line that does not read
# or with a mean outside the model's arrivals, and constraints without some input delays must each fail
handoff-check-fault:
	@rm -rf $(HANDOFF_CHECK_DIR)/faults && mkdir -p $(HANDOFF_CHECK_DIR)/faults
	for case in pin:"FAIL cannot read hisq_cluster_ss.lib: .* pin red_sum_valid" missing:"FAIL missing view hisq_cluster/hisq_cluster_ff.lib" \
	    truncated:"FAIL cannot read hisq_cluster_ss.lib" slow:"FAIL reduction_sum outputs: setup slack -[0-9.]+ ps at SS" \
	    arcless:"FAIL reduction_sum: u_cluster/red_sum_valid has no setup arc in the model" \
	    source:"FAIL hisq_cluster_func.sdc line 1 reads or names a file" \
	    unclocked:"FAIL hisq_cluster_ss_clocks.rpt gives no mean arrival of cfg_clk" \
	    garbled:"FAIL hisq_cluster_ss_clocks.rpt line [0-9]+ does not read: clk" \
	    outside:"FAIL the mean arrival of clk, [0-9.]+ ps, lies outside the model's"; do \
	    name=$${case%%:*}; \
	    python3 tests/cases/handoff_check/break.py $$name $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/faults/$$name || exit 1; \
	    ! $(handoff_check) HANDOFF_DIR=$(HANDOFF_CHECK_DIR)/faults/$$name CORNER=SS $(HANDOFF_CHECK) \
	        > $(HANDOFF_CHECK_DIR)/faults/$$name.log 2>&1 || exit 1; \
	    grep -E "$${case#*:}" $(HANDOFF_CHECK_DIR)/faults/$$name.log || exit 1; \
	done
	python3 tests/cases/handoff_check/break.py undelayed $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)/faults/undelayed
	! HANDOFF_DIR=$(HANDOFF_CHECK_DIR)/faults/undelayed MODE=func $(HANDOFF_CONSTRAINTS) > $(HANDOFF_CHECK_DIR)/faults/undelayed.log 2>&1
	grep -E "FAIL hisq_cluster_func.sdc leaves paths untimed: .*input ports missing set_input_delay" $(HANDOFF_CHECK_DIR)/faults/undelayed.log
