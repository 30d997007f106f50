# Speed grade at 1 GHz (release 2.0): release 1.1's function at a core period of 1.000 ns, in release 1.1's
# outlines. The release sources stay as they are: the grade's RTL is release 1.1's patched copy
# (make eco-sources) with grade_1ghz/*.patch applied, its constraints wrap the release's, and each level is
# built by the release's own targets in a folder of its own, with the grade's files named on make's
# command line.
G1 := build/grade_1ghz
G1_SRC := $(G1)/src
G1_PATCHES := $(sort $(wildcard grade_1ghz/*.patch))
G1_TILE_DESIGN := designs/$(TILE)_1ghz.json
G1_CLUSTER_DESIGN := designs/$(CLUSTER)_1ghz.json
G1_TILE_SDC := grade_1ghz/constraints/$(TILE).sdc
G1_CLUSTER_SDC := grade_1ghz/constraints/$(CLUSTER).sdc
G1_TILE_CONSTRAINTS := $(G1_TILE_SDC) $(wildcard grade_1ghz/constraints/$(TILE)/*.sdc)
G1_CLUSTER_CONSTRAINTS := $(G1_CLUSTER_SDC) $(wildcard grade_1ghz/constraints/$(CLUSTER)/*.sdc)

.PHONY: g1-sources

$(G1)/stamps/sources: $(G1_PATCHES) $(ECO_SRC)/.applied FORCE
	@$(STAMP) $@ $(filter-out FORCE $(ECO_SRC)/.applied,$^) $(ECO_DIR)/stamps/sources

# release 1.1's patched copies with the grade's patches; a patch that does not apply exactly fails
$(G1_SRC)/.applied: $(G1)/stamps/sources
	rm -rf $(G1_SRC)
	mkdir -p $(G1_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(G1_SRC)/
	for patch in $(G1_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(G1_SRC) < $$patch || exit 1; \
	done
	touch $@

g1-sources: $(G1_SRC)/.applied

# a level of the grade through the release's targets: $(call g1-tile,FOLDER,SETTINGS,SYNTHESIS)
g1-tile = TILE_DIR=$(1) TILE_RTL="$(call design_files,$(G1_TILE_DESIGN))" TILE_SDC=$(G1_TILE_SDC) \
	TILE_CONSTRAINTS="$(G1_TILE_CONSTRAINTS)" TILE_SETTINGS=$(2) SYNTH_TOOL="$(3)" \
	TILE_FLOORPLAN=grade_1ghz/flow/floorplan.tcl
# $(call g1-cluster,FOLDER,SETTINGS,SYNTHESIS,TILE FOLDER)
g1-cluster = CLUSTER_DIR=$(1) CLUSTER_RTL="$(filter-out %/$(TILE).sv,$(call design_files,$(G1_CLUSTER_DESIGN)))" \
	CLUSTER_SDC=$(G1_CLUSTER_SDC) CLUSTER_CONSTRAINTS="$(G1_CLUSTER_CONSTRAINTS)" CLUSTER_SETTINGS=$(2) \
	SYNTH_TOOL="$(3)" TILE_DIR=$(4) TILE_VIEWS=$(4)/views

# The trial: release 1.1's RTL, synthesis script and layout settings at 1.000 ns, both levels to detailed
# placement with scan, clock gates, on-chip variation and uncertainty, the cluster around release 1.1's
# tile (whose views are release 1.0's), each reported in every mode.
G1_TRIAL := $(G1)/trial
.PHONY: g1-trial-tile g1-trial-cluster g1-trial
g1-trial-tile: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TRIAL)/tile,$(TILE_SETTINGS),$(SYNTH_TOOL)) tile-report

G1_RELEASE_TILE_VIEWS := $(foreach view,.lef _ss.lib _ff.lib _tt.lib,$(TILE_VIEWS)/$(TILE)$(view))
g1-trial-cluster: g1-sources
	$(MAKE) $(TILE_VIEWS)/$(TILE).lef
	$(MAKE) $(addprefix -o ,$(G1_RELEASE_TILE_VIEWS)) $(call g1-cluster,$(G1_TRIAL)/cluster,$(CLUSTER_SETTINGS),$(SYNTH_TOOL),$(TILE_DIR)) \
	    cluster-report

g1-trial: g1-trial-tile g1-trial-cluster

# the trial carried on through the clock tree and global routing, to see what the tree and the routes cost
.PHONY: g1-trial-route-global
g1-trial-route-global: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TRIAL)/tile,$(TILE_SETTINGS),$(SYNTH_TOOL)) tile-route-global
	$(MAKE) $(addprefix -o ,$(G1_RELEASE_TILE_VIEWS)) $(call g1-cluster,$(G1_TRIAL)/cluster,$(CLUSTER_SETTINGS),$(SYNTH_TOOL),$(TILE_DIR)) \
	    cluster-global-route

# Setup timing of a stage at SS in the plan's terms: endpoints by slack bin, worst paths by unit and class.
# $(call g1-timing,LEVEL,DESIGN,FOLDER,STAGE,SETTINGS,SDC,LOADER,PARASITICS,OUT,ENVIRONMENT)
define g1-timing
	@mkdir -p $(9)
	DESIGN=$(2) BUILD=$(3) SETTINGS=$(5) SDC=$(6) SDC_MODE=func CORNER=SS STAGE_INPUT=$(4) TIMING_LOADER=$(7) \
	    TIMING_PARASITICS=$(8) TIMING_OUT=$(9) TIMING_PATHS=300 $(10) $(LAYOUT) grade_1ghz/flow/timing_report.tcl \
	    > $(9)/timing_report.log 2>&1 || { tail -n 20 $(9)/timing_report.log; exit 1; }
	python3 grade_1ghz/timing_summary.py --level $(1) --report $(9) > $(9)/classes.txt || { cat $(9)/classes.txt; exit 1; }
	cat $(9)/classes.txt
endef

.PHONY: g1-trial-report
g1-trial-report:
	$(call g1-timing,tile,$(TILE),$(G1_TRIAL)/tile,6_place,$(TILE_SETTINGS),$(G1_TILE_SDC),flow/load.tcl,placement,$(G1_TRIAL)/timing/tile)
	$(call g1-timing,cluster,$(CLUSTER),$(G1_TRIAL)/cluster,6_place,$(CLUSTER_SETTINGS),$(G1_CLUSTER_SDC),flow/load.tcl,placement,$(G1_TRIAL)/timing/cluster,TILE_VIEWS=$(TILE_VIEWS))

# the same at global routing, with the tree built, for the plan's budgets
.PHONY: g1-trial-report-route-global
g1-trial-report-route-global:
	$(call g1-timing,tile,$(TILE),$(G1_TRIAL)/tile,8_route_global,$(TILE_SETTINGS),$(G1_TILE_SDC),flow/load.tcl,global_routing,$(G1_TRIAL)/timing_route_global/tile,CLOCK_TREE_BUILT=1)
	$(call g1-timing,cluster,$(CLUSTER),$(G1_TRIAL)/cluster,8_global_route,$(CLUSTER_SETTINGS),$(G1_CLUSTER_SDC),flow/cluster/load.tcl,global_routing,$(G1_TRIAL)/timing_route_global/cluster,TILE_VIEWS=$(TILE_VIEWS) CLOCK_TREE_BUILT=1)

# The start of the [frozen] check of both levels: release 1.1's routed outline and pins, extracted from its
# final DEFs (release 1.0's tile, the ECO's cluster), committed in grade_1ghz/release_1.1/.
.PHONY: g1-outline-extract g1-outline-check g1-outline-extract-fault
g1-outline-extract: $(TILE_DIR)/12_final.odb $(ECO_DIR)/final.odb
	python3 grade_1ghz/extract_outline.py --def $(ECO_DIR)/final.def \
	    --source "release 1.1's routed cluster (make eco-gds, final.def)" --out grade_1ghz/release_1.1/$(CLUSTER).def
	python3 grade_1ghz/extract_outline.py --def $(TILE_DIR)/12_final.def \
	    --source "release 1.1's routed tile, release 1.0's (make tile-gds, 12_final.def)" --out grade_1ghz/release_1.1/$(TILE).def

# the committed extracts are what the generator makes of release 1.1's build
g1-outline-check: $(TILE_DIR)/12_final.odb $(ECO_DIR)/final.odb
	@mkdir -p $(G1)/outline
	python3 grade_1ghz/extract_outline.py --def $(ECO_DIR)/final.def \
	    --source "release 1.1's routed cluster (make eco-gds, final.def)" --out $(G1)/outline/$(CLUSTER).def
	python3 grade_1ghz/extract_outline.py --def $(TILE_DIR)/12_final.def \
	    --source "release 1.1's routed tile, release 1.0's (make tile-gds, 12_final.def)" --out $(G1)/outline/$(TILE).def
	cmp $(G1)/outline/$(CLUSTER).def grade_1ghz/release_1.1/$(CLUSTER).def
	cmp $(G1)/outline/$(TILE).def grade_1ghz/release_1.1/$(TILE).def

# a DEF without its PINS section must fail the extract
g1-outline-extract-fault:
	@mkdir -p $(G1)/outline
	sed '/^PINS /,/^END PINS/d' grade_1ghz/release_1.1/$(TILE).def > $(G1)/outline/no_pins.def
	! python3 grade_1ghz/extract_outline.py --def $(G1)/outline/no_pins.def --source fault --out $(G1)/outline/fault.def \
	    > $(G1)/outline/fault.log 2>&1
	grep "^FAIL .*no_pins.def: no header, die area, rows, whole PINS section or logic cell" $(G1)/outline/fault.log
