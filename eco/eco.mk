# Functional ECO on a release: the frozen sources stay as released, and eco/NAME/*.patch
# (unified diffs for patch -p1, against the repository's root) are applied to copies.
ECO ?= iteration_limit
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources eco-sources-check

$(ECO_DIR)/stamps/sources: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# the patched copies; a patch that does not apply exactly (no fuzz, no offset beyond context) fails
$(ECO_SRC)/.applied: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/.applied

# the patches apply to the released sources, and leave those untouched
eco-sources-check: eco-sources
	git diff --quiet -- rtl tb model constraints flow scripts || { echo "eco: the released sources are edited"; exit 1; }

# Synthesis of the patched RTL with the release's script and settings; files.synth of the ECO's sign-off.
# The tile is a cell of its Liberty view, as in the release.
ECO_DESIGN := designs/$(CLUSTER)_$(ECO).json
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/$(TILE).sv,$(call design_files,$(ECO_DESIGN)))
ECO_NETLIST := $(ECO_DIR)/synth/$(CLUSTER).v

.PHONY: eco-synth eco-release-timing eco-patch eco-edit eco-route eco-repair eco-final eco-gds eco-from-release

$(ECO_DIR)/stamps/synth: $(ECO_SRC)/.applied $(ECO_DESIGN) tools/synth.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_MACRO_LIBERTY) FORCE
	@$(STAMP) $@ $(filter-out FORCE $(ECO_SRC)/.applied,$^) $(ECO_SRC)/rtl -- $(SYNTH_TOOL) $(THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(ECO_RTL)

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/logs
	SYNTH_TOP=$(CLUSTER) SYNTH_RESET="rst_n cfg_rst_n" SYNTH_OUT=$(ECO_DIR)/synth \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(CLUSTER_SDC) SDC_MODE=layout \
	SYNTH_MACRO_LIBERTY="$(CLUSTER_MACRO_LIBERTY)" SYNTH_MACRO_LEF="$(CLUSTER_MACRO_LEF)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    $(SYNTHESIZE) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# The release's timing on its extracted wires: worst slacks, which the repair keeps, and the nets
# with little setup slack, which the patch leaves without new loads.
ECO_RELEASE_TIMING := $(ECO_DIR)/reports/release/critical_nets.txt
ECO_COMMON := eco/procs.tcl $(CLUSTER_FLOW_COMMON) $(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl
$(ECO_DIR)/stamps/release_timing: $(CLUSTER_DIR)/12_final.odb eco/release_timing.tcl $(ECO_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(LAYOUT_TOOL) $(THREADS)

$(ECO_RELEASE_TIMING): $(ECO_DIR)/stamps/release_timing
	@mkdir -p $(ECO_DIR)/logs
	$(cluster_layout) BUILD=$(CLUSTER_DIR) STAGE_INPUT=12_final ECO_BUILD=$(ECO_DIR) CLOCK_TREE_BUILT=1 \
	    $(LAYOUT) eco/release_timing.tcl > $(ECO_DIR)/logs/release_timing.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/release_timing.log; exit 1; }

# The difference on the cones of the changed pins (eco/NAME/changes.txt), against the netlist of the
# release's routed database: new cells down to the nets that the release already has, and the old cones.
ECO_START := $(CLUSTER_DIR)/12_final
$(ECO_DIR)/stamps/patch: $(ECO_NETLIST) $(ECO_START).odb $(ECO_RELEASE_TIMING) eco/cone_patch.py eco/$(ECO)/changes.txt \
	$(CLUSTER_MACRO_LIBERTY) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_START).v $(CLUSTER_DIR)/synth/$(CLUSTER).v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch
	@mkdir -p $(ECO_DIR)/logs
	$(PIN) python3 eco/cone_patch.py --release $(ECO_START).v --patched $(ECO_NETLIST) --changes eco/$(ECO)/changes.txt \
	    --critical $(ECO_RELEASE_TIMING) --release-synthesis $(CLUSTER_DIR)/synth/$(CLUSTER).v \
	    $(addprefix --liberty ,$(CLUSTER_MACRO_LIBERTY)) --prefix $(ECO)_ --out $@ > $(ECO_DIR)/logs/patch.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/patch.log; exit 1; }
	grep "^cone_patch" $(ECO_DIR)/logs/patch.log

eco-release-timing: $(ECO_RELEASE_TIMING)
eco-patch: $(ECO_DIR)/patch.tcl

# The ECO's layout steps, each from the checkpoint before it, the first from the release's routed database;
# both corners in each session, with the tree built.
# $(call eco-stage,NAME,INPUT CHECKPOINT,SCRIPT,FILES,ENVIRONMENT)
define eco-stage
$(ECO_DIR)/stamps/$(1): $(2).odb $(3) $(4) $(ECO_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(LAYOUT_TOOL) $$(THREADS) $(5)

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/stamps/$(1)
	@mkdir -p $(ECO_DIR)/logs
	$$(cluster_layout) BUILD=$(dir $(2)) STAGE_INPUT=$(notdir $(2)) ECO_BUILD=$(ECO_DIR) CLOCK_TREE_BUILT=1 $(5) \
	    $$(LAYOUT) $(3) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco-stage,edit,$(ECO_START),eco/edit.tcl,$(ECO_DIR)/patch.tcl))
$(eval $(call eco-stage,route,$(ECO_DIR)/edit,eco/route.tcl))
$(eval $(call eco-stage,repair,$(ECO_DIR)/route,eco/repair.tcl))
$(eval $(call eco-stage,final,$(ECO_DIR)/repair,eco/final.tcl,$(FINISH_HOOK),STAGE_HOOK=$(FINISH_HOOK)))

eco-edit: $(ECO_DIR)/edit.odb
eco-route: $(ECO_DIR)/route.odb
eco-repair: $(ECO_DIR)/repair.odb
eco-final: $(ECO_DIR)/final.odb

# the final DEF streamed as the release's is
ECO_GDS := $(ECO_DIR)/$(CLUSTER).gds
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/final.odb flow/gds.py $(TILE_GDS) $(TILE_VIEWS)/$(TILE).lef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_GDS): $(ECO_DIR)/stamps/gds
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def --top $(CLUSTER) \
	    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(CLUSTER_MACRO_LEF)) \
	    $(addprefix --cells ,$(KIT_GDS) $(TILE_GDS)) --black-box fakeram_256x128 --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/gds.log; exit 1; }
	cat $(ECO_DIR)/logs/gds.log

eco-gds: $(ECO_GDS)

# The ECO on the release's build as it stands: its database, the tile's views and GDS are taken as they are,
# so that a THREADS or CPUS other than the release's does not rebuild them (their stamps hold THREADS).
ECO_RELEASE_FILES := $(ECO_START).odb $(TILE_GDS) $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib \
	$(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib
eco-from-release:
	$(MAKE) $(addprefix -o ,$(ECO_RELEASE_FILES)) eco-gds
