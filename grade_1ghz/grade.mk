# Speed grade at 1 GHz (release 2.0): release 1.1's function at a core period of 1.000 ns, in release 1.1's
# outlines. The release sources stay as they are: the grade's RTL is release 1.1's patched copy
# (make eco-sources) with grade_1ghz/*.patch applied, its constraints are a copy of the release's with the
# period and the tile's port budgets changed (synthesis reads an SDC's sources from its own folder alone),
# its settings source the release's and change what its runs call for, and each level is built by the
# release's own targets in a folder of its own, with the grade's files named on make's command line.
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

# a level of the grade through the release's targets: $(call g1-tile,FOLDER,SETTINGS)
g1-tile = TILE_DIR=$(1) TILE_RTL="$(call design_files,$(G1_TILE_DESIGN))" TILE_SDC=$(G1_TILE_SDC) \
	TILE_CONSTRAINTS="$(G1_TILE_CONSTRAINTS)" TILE_SETTINGS=$(2) TILE_FLOORPLAN=grade_1ghz/flow/floorplan.tcl
# $(call g1-cluster,FOLDER,SETTINGS,TILE FOLDER)
g1-cluster = CLUSTER_DIR=$(1) CLUSTER_RTL="$(filter-out %/$(TILE).sv,$(call design_files,$(G1_CLUSTER_DESIGN)))" \
	CLUSTER_SDC=$(G1_CLUSTER_SDC) CLUSTER_CONSTRAINTS="$(G1_CLUSTER_CONSTRAINTS)" CLUSTER_SETTINGS=$(2) \
	TILE_DIR=$(3) TILE_VIEWS=$(3)/views

# The trial: release 1.1's RTL, synthesis script and layout settings at 1.000 ns, both levels to detailed
# placement with scan, clock gates, on-chip variation and uncertainty, the cluster around release 1.1's
# tile (whose views are release 1.0's), each reported in every mode.
G1_TRIAL := $(G1)/trial
.PHONY: g1-trial-tile g1-trial-cluster g1-trial
g1-trial-tile: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TRIAL)/tile,$(TILE_SETTINGS)) tile-report

G1_RELEASE_TILE_VIEWS := $(foreach view,.lef _ss.lib _ff.lib _tt.lib,$(TILE_VIEWS)/$(TILE)$(view))
g1-trial-cluster: g1-sources
	$(MAKE) $(TILE_VIEWS)/$(TILE).lef
	$(MAKE) $(addprefix -o ,$(G1_RELEASE_TILE_VIEWS)) $(call g1-cluster,$(G1_TRIAL)/cluster,$(CLUSTER_SETTINGS),$(TILE_DIR)) \
	    cluster-report

g1-trial: g1-trial-tile g1-trial-cluster

# the trial carried on through the clock tree and global routing, to see what the tree and the routes cost
.PHONY: g1-trial-route-global
g1-trial-route-global: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TRIAL)/tile,$(TILE_SETTINGS)) tile-route-global
	$(MAKE) $(addprefix -o ,$(G1_RELEASE_TILE_VIEWS)) $(call g1-cluster,$(G1_TRIAL)/cluster,$(CLUSTER_SETTINGS),$(TILE_DIR)) \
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
# final DEFs (release 1.0's tile, the ECO's cluster), committed in grade_1ghz/release_1.1/; the check makes
# them again and compares them with those committed.
.PHONY: g1-outline-extract g1-outline-check g1-outline-extract-fault
$(G1)/outline/$(CLUSTER).def: build/eco/iteration_limit/final.odb grade_1ghz/extract_outline.py
	@mkdir -p $(G1)/outline
	python3 grade_1ghz/extract_outline.py --def build/eco/iteration_limit/final.def \
	    --source "release 1.1's routed cluster (make eco-gds, final.def)" --out $@

$(G1)/outline/$(TILE).def: $(TILE_DIR)/12_final.odb grade_1ghz/extract_outline.py
	@mkdir -p $(G1)/outline
	python3 grade_1ghz/extract_outline.py --def $(TILE_DIR)/12_final.def \
	    --source "release 1.1's routed tile, release 1.0's (make tile-gds, 12_final.def)" --out $@

g1-outline-extract: $(G1)/outline/$(CLUSTER).def $(G1)/outline/$(TILE).def
	cp $^ grade_1ghz/release_1.1/

g1-outline-check: $(G1)/outline/$(CLUSTER).def $(G1)/outline/$(TILE).def
	cmp $(G1)/outline/$(CLUSTER).def grade_1ghz/release_1.1/$(CLUSTER).def
	cmp $(G1)/outline/$(TILE).def grade_1ghz/release_1.1/$(TILE).def

# a DEF without its PINS section must fail the extract
g1-outline-extract-fault:
	@mkdir -p $(G1)/outline
	sed '/^PINS /,/^END PINS/d' grade_1ghz/release_1.1/$(TILE).def > $(G1)/outline/no_pins.def
	! python3 grade_1ghz/extract_outline.py --def $(G1)/outline/no_pins.def --source fault --out $(G1)/outline/fault.def \
	    > $(G1)/outline/fault.log 2>&1
	grep "^FAIL .*no_pins.def: no header, die area, rows, whole PINS section or logic cell" $(G1)/outline/fault.log

# The speed grade's own build: its settings (grade_1ghz/settings, the release's with the changes that its
# runs call for), and the synthesis's leakage price, in build/grade_1ghz/tile and build/grade_1ghz/cluster.
# Any release target of a level runs on it as g1-tile-NAME or g1-cluster-NAME (g1-tile-place, g1-tile-gds,
# g1-cluster-global-route, ...).
G1_TILE_DIR := $(G1)/tile
G1_CLUSTER_DIR := $(G1)/cluster
G1_TILE_SETTINGS := grade_1ghz/settings/$(TILE)
G1_CLUSTER_SETTINGS := grade_1ghz/settings/$(CLUSTER)
G1_TILE_LEAK_PRICE ?= $(SYNTH_LEAK_PRICE)
# the cluster's longest logic mapped to faster cells from synthesis on (closure, attempt 1)
G1_CLUSTER_LEAK_PRICE ?= 0.05
G1_TILE_VIEW_FILES := $(foreach view,.lef _ss.lib _ff.lib _tt.lib,$(G1_TILE_DIR)/views/$(TILE)$(view))
# the tile on four threads, whatever the cluster takes, so that its stages are the same in each call
G1_TILE_THREADS ?= 4

g1-tile-%: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TILE_DIR),$(G1_TILE_SETTINGS)) SYNTH_LEAK_PRICE=$(G1_TILE_LEAK_PRICE) \
	    THREADS=$(G1_TILE_THREADS) tile-$*

# The cluster through the release's target cluster-NAME as g1-cluster-NAME, around the grade's tile: the tile's
# files first, in a make call on the tile's threads, then the cluster's call, which takes them as they are.
G1_TILE_BUILT := $(G1_TILE_VIEW_FILES) $(G1_TILE_DIR)/$(TILE).gds $(G1_TILE_DIR)/12_final.odb $(G1_TILE_DIR)/10_eco.odb
G1_CLUSTER_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(G1_TILE_DIR)/views/$(TILE).lef
g1-cluster-%: g1-sources
	$(MAKE) $(call g1-tile,$(G1_TILE_DIR),$(G1_TILE_SETTINGS)) SYNTH_LEAK_PRICE=$(G1_TILE_LEAK_PRICE) \
	    THREADS=$(G1_TILE_THREADS) $(G1_TILE_BUILT)
	$(MAKE) $(call g1-tile,$(G1_TILE_DIR),$(G1_TILE_SETTINGS)) \
	    $(call g1-cluster,$(G1_CLUSTER_DIR),$(G1_CLUSTER_SETTINGS),$(G1_TILE_DIR)) \
	    SYNTH_LEAK_PRICE=$(G1_CLUSTER_LEAK_PRICE) $(addprefix -o ,$(G1_TILE_BUILT)) cluster-$*

# the speed grade's own build in the plan's terms, at placement and at global routing
.PHONY: g1-report-place g1-report-route-global
g1-report-place:
	$(call g1-timing,tile,$(TILE),$(G1_TILE_DIR),6_place,$(G1_TILE_SETTINGS),$(G1_TILE_SDC),flow/load.tcl,placement,$(G1)/timing/place/tile)
	$(call g1-timing,cluster,$(CLUSTER),$(G1_CLUSTER_DIR),6_place,$(G1_CLUSTER_SETTINGS),$(G1_CLUSTER_SDC),flow/load.tcl,placement,$(G1)/timing/place/cluster,TILE_VIEWS=$(G1_TILE_DIR)/views)

g1-report-route-global:
	$(call g1-timing,tile,$(TILE),$(G1_TILE_DIR),8_route_global,$(G1_TILE_SETTINGS),$(G1_TILE_SDC),flow/load.tcl,global_routing,$(G1)/timing/route_global/tile,CLOCK_TREE_BUILT=1)
	$(call g1-timing,cluster,$(CLUSTER),$(G1_CLUSTER_DIR),8_global_route,$(G1_CLUSTER_SETTINGS),$(G1_CLUSTER_SDC),flow/cluster/load.tcl,global_routing,$(G1)/timing/route_global/cluster,TILE_VIEWS=$(G1_TILE_DIR)/views CLOCK_TREE_BUILT=1)

# Constraints and taps of both levels before routing, by the sign-off's early run
.PHONY: g1-tile-early g1-cluster-early
g1-tile-early:
	$(MAKE) g1-tile-place
	$(PIN) signoff run signoff/$(TILE)_1ghz.toml --early $(G1_TILE_DIR)/6_place.def --out build/signoff_early_g1_tile

g1-cluster-early: g1-cluster-place
	$(PIN) signoff run signoff/$(CLUSTER)_1ghz.toml --early $(G1_CLUSTER_DIR)/6_place.def --out build/signoff_early_g1_cluster

# the timing summary refuses a report folder that lacks a file, and a path that fits no class
.PHONY: g1-timing-summary-fault
g1-timing-summary-fault:
	@rm -rf $(G1)/summary_fault && mkdir -p $(G1)/summary_fault/missing $(G1)/summary_fault/unclassed
	! python3 grade_1ghz/timing_summary.py --level tile --report $(G1)/summary_fault/missing > $(G1)/summary_fault/missing.log 2>&1
	grep -q "^FAIL .*summary.txt is missing" $(G1)/summary_fault/missing.log
	cp -r tests/cases/grade_1ghz_summary/. $(G1)/summary_fault/unclassed/
	! python3 grade_1ghz/timing_summary.py --level tile --report $(G1)/summary_fault/unclassed > $(G1)/summary_fault/unclassed.log 2>&1
	grep "^FAIL a path from .* fits no class" $(G1)/summary_fault/unclassed.log

# The whole sign-off of each level of the speed grade, at the release bars unless SIGNOFF_FLAGS says otherwise;
# the cluster's reads the tile's report.
.PHONY: g1-tile-signoff g1-cluster-signoff release-2.0
g1-tile-signoff:
	$(MAKE) g1-tile-gds
	$(PIN) signoff run signoff/$(TILE)_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)_1ghz

g1-cluster-signoff: g1-cluster-gds
	$(PIN) signoff run signoff/$(CLUSTER)_1ghz.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(CLUSTER)_1ghz

# Release 2.0 from a clean checkout: the tile's whole sign-off, then the cluster to GDS and its whole sign-off.
# The release checks on the 1 GHz databases are not written yet (README, Open items).
release-2.0:
	$(MAKE) g1-tile-signoff
	$(MAKE) g1-cluster-signoff

# pictures of both routed levels of the speed grade, as the release's: the tile with its cells, the cluster's
# floorplan with its macros, pins and labels but no wires
.PHONY: g1-pictures
g1-pictures: g1-cluster-finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G1_TILE_DIR)/12_final.def PICTURE=doc/pictures/$(TILE)_1ghz_final.png \
	    PICTURE_RESOLUTION=0.12 $(PIN) openroad -no_init -exit flow/picture.tcl > $(G1)/picture_tile.log 2>&1 \
	    || { tail -n 20 $(G1)/picture_tile.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G1_CLUSTER_DIR)/12_final.def PICTURE=doc/pictures/$(CLUSTER)_1ghz_final.png \
	    PICTURE_RESOLUTION=0.7 PICTURE_VIEW=floorplan PICTURE_LEFS="$(G1_CLUSTER_MACRO_LEF)" \
	    $(PIN) openroad -gui -no_init -exit flow/picture.tcl > $(G1)/picture_cluster.log 2>&1 \
	    || { tail -n 20 $(G1)/picture_cluster.log; exit 1; }
