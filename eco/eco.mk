# Functional ECOs on a release: the frozen sources stay as released, and eco/NAME/*.patch (unified diffs
# for patch -p1, against the repository's root) are applied to copies. An ECO on another ECO's database
# applies that ECO's patches first and starts from its final database.
ECO ?= corrections
ECO_BASE_corrections := iteration_limit
ECO_BASE := $(ECO_BASE_$(ECO))
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(foreach name,$(ECO_BASE) $(ECO),$(sort $(wildcard eco/$(name)/*.patch)))
ECO_COPIED := rtl tb model tests/cases constraints scripts

.PHONY: eco-sources eco-sources-check

$(ECO_DIR)/stamps/sources: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# the patched copies; a patch that does not apply exactly (no fuzz, no offset beyond context) fails
$(ECO_SRC)/.applied: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model constraints scripts $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/.applied

# the patches apply to the released sources, and those are as released (eco/checks.mk)
eco-sources-check: eco-sources release-sources-check

# Synthesis of the patched RTL with the release's script and settings; files.synth of the ECO's sign-off.
# The tile is a cell of its Liberty view, as in the release.
ECO_DESIGN := designs/$(CLUSTER)_$(ECO).json
ECO_SDC := $(if $(filter constraints,$(foreach patch,$(ECO_PATCHES),$(basename $(notdir $(patch))))),$(ECO_SRC)/constraints/$(CLUSTER).sdc,$(CLUSTER_SDC))
ECO_STAMPED_CONSTRAINTS := $(if $(filter-out $(CLUSTER_SDC),$(ECO_SDC)),$(ECO_SRC)/constraints)
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/$(TILE).sv,$(call design_files,$(ECO_DESIGN)))
ECO_NETLIST := $(ECO_DIR)/synth/$(CLUSTER).v

.PHONY: eco-synth eco-release-timing eco-patch eco-edit eco-route eco-repair eco-final eco-gds eco-from-release

$(ECO_DIR)/stamps/synth: $(ECO_SRC)/.applied $(ECO_DESIGN) tools/synth.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_MACRO_LIBERTY) FORCE
	@$(STAMP) $@ $(filter-out FORCE $(ECO_SRC)/.applied,$^) $(ECO_SRC)/rtl $(ECO_STAMPED_CONSTRAINTS) -- $(SYNTH_TOOL) $(THREADS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(ECO_RTL)

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/logs
	SYNTH_TOP=$(CLUSTER) SYNTH_RESET="rst_n cfg_rst_n" SYNTH_OUT=$(ECO_DIR)/synth \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_SDC) SDC_MODE=layout \
	SYNTH_MACRO_LIBERTY="$(CLUSTER_MACRO_LIBERTY)" SYNTH_MACRO_LEF="$(CLUSTER_MACRO_LEF)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    $(SYNTHESIZE) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# The start: the release's routed database, or the final database and netlist of the ECO beneath, which a
# make of its own brings up to date.
ifeq ($(ECO_BASE),)
ECO_START := $(CLUSTER_DIR)/12_final
ECO_START_SYNTH := $(CLUSTER_DIR)/synth/$(CLUSTER).v
else
ECO_BASE_DIR := build/eco/$(ECO_BASE)
ECO_START := $(ECO_BASE_DIR)/final
ECO_START_SYNTH := $(ECO_BASE_DIR)/synth/$(CLUSTER).v
$(ECO_START).odb $(ECO_START_SYNTH): FORCE
	$(MAKE) ECO=$(ECO_BASE) $@
endif

# The start's timing on its extracted wires: worst slacks, which the repair keeps, and the nets
# with little setup slack, which the patch leaves without new loads.
ECO_RELEASE_TIMING := $(ECO_DIR)/reports/release/critical_nets.txt
ECO_COMMON := eco/procs.tcl $(CLUSTER_FLOW_COMMON) $(CLUSTER_LATE_COMMON) $(CLUSTER_SETTINGS)/route.tcl
$(ECO_DIR)/stamps/release_timing: $(ECO_START).odb eco/release_timing.tcl $(ECO_COMMON) $(ECO_SRC)/.applied FORCE
	@$(STAMP) $@ $(filter-out FORCE $(ECO_SRC)/.applied,$^) $(ECO_STAMPED_CONSTRAINTS) -- $(LAYOUT_TOOL) $(THREADS)

$(ECO_RELEASE_TIMING): $(ECO_DIR)/stamps/release_timing
	@mkdir -p $(ECO_DIR)/logs
	$(cluster_layout) SDC=$(ECO_SDC) BUILD=$(dir $(ECO_START)) STAGE_INPUT=$(notdir $(ECO_START)) ECO_BUILD=$(ECO_DIR) \
	    CLOCK_TREE_BUILT=1 $(LAYOUT) eco/release_timing.tcl > $(ECO_DIR)/logs/release_timing.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/release_timing.log; exit 1; }

# The difference on the cones of the changed pins (eco/NAME/changes.txt), against the netlist of the
# release's routed database: new cells down to the nets that the release already has, and the old cones.
$(ECO_DIR)/stamps/patch: $(ECO_NETLIST) $(ECO_START).odb $(ECO_RELEASE_TIMING) eco/cone_patch.py eco/$(ECO)/changes.txt \
	$(CLUSTER_MACRO_LIBERTY) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO_START).v $(ECO_START_SYNTH)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch
	@mkdir -p $(ECO_DIR)/logs
	$(PIN) python3 eco/cone_patch.py --release $(ECO_START).v --patched $(ECO_NETLIST) --changes eco/$(ECO)/changes.txt \
	    --critical $(ECO_RELEASE_TIMING) --release-synthesis $(ECO_START_SYNTH) \
	    $(addprefix --liberty ,$(CLUSTER_MACRO_LIBERTY)) --prefix $(ECO)_ --out $@ > $(ECO_DIR)/logs/patch.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/patch.log; exit 1; }
	grep "^cone_patch" $(ECO_DIR)/logs/patch.log

eco-release-timing: $(ECO_RELEASE_TIMING)
eco-patch: $(ECO_DIR)/patch.tcl

# The ECO's layout steps, each from the checkpoint before it, the first from the release's routed database;
# both corners in each session, with the tree built.
# $(call eco-stage,NAME,INPUT CHECKPOINT,SCRIPT,FILES,ENVIRONMENT)
define eco-stage
$(ECO_DIR)/stamps/$(1): $(2).odb $(3) $(4) $(ECO_COMMON) $(ECO_SRC)/.applied FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE $(ECO_SRC)/.applied,$$^) $(ECO_STAMPED_CONSTRAINTS) -- $$(LAYOUT_TOOL) $$(THREADS) $(5)

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/stamps/$(1)
	@mkdir -p $(ECO_DIR)/logs
	$$(cluster_layout) SDC=$(ECO_SDC) BUILD=$(dir $(2)) STAGE_INPUT=$(notdir $(2)) ECO_BUILD=$(ECO_DIR) CLOCK_TREE_BUILT=1 $(5) \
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

# Release 1.1: release 1.0's checks on the ECO's final database, each through the release's own target and
# macros with the ECO's files named, writing under $(ECO_DIR); the tile is release 1.0's throughout.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_HANDOFF := $(ECO_DIR)/handoff

# ECO_FROM_RELEASE=1 takes release 1.0's files as they stand in every make call below, as eco-from-release
# does, for a release build whose stamps hold other THREADS.
ECO_CHECK_RELEASE_FILES := $(ECO_RELEASE_FILES) $(CLUSTER_DIR)/10_eco.odb $(TILE_DIR)/12_final.odb $(TILE_DIR)/10_eco.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/12_final_$(corner).spef)
eco_as_built = $(if $(ECO_FROM_RELEASE),$(addprefix -o ,$(ECO_CHECK_RELEASE_FILES)))

.PHONY: release-1.1 eco-signoff eco-release-checks eco-size eco-vt-mix eco-scan-shift eco-scan-shift-fault \
	eco-flat-timing eco-bench-four-state eco-views eco-handoff eco-handoff-check eco-handoff-check-fault

# The tile's whole sign-off with an ECO's constraints, where the ECO changes them: release 1.0's routed tile,
# which the cluster's sign-off of the ECO reads as its level.
.PHONY: eco-tile-signoff
eco-tile-signoff:
	$(MAKE) $(eco_as_built) eco-sources $(TILE_GDS)
	$(PIN) signoff run signoff/$(TILE)_$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)_$(ECO)

# whole sign-off, on four cores as the release cluster's
eco-signoff:
	$(MAKE) $(eco_as_built) $(ECO_GDS)
	$(PIN) signoff run signoff/$(CLUSTER)_$(ECO).toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(CLUSTER)_$(ECO)

eco-size:
	$(MAKE) $(eco_as_built) $(ECO_NETLIST)
	$(SIZE_CHECK) --name $(CLUSTER) --netlist $(ECO_NETLIST) --limits signoff/$(CLUSTER).limits.toml

# The ECO runs no leakage recovery of its own, so the state before recovery is the release's (10_eco of both
# levels, as release 1.0 reports it). The ECO's start, the release cluster's final database, is reported
# beside it without judging, to show what the ECO's own cells change.
eco-vt-mix:
	$(MAKE) $(eco_as_built) cluster-vt-mix TILE_VT_DESIGN=$(TILE_DIR)/12_final.def TILE_VT_BEFORE=$(TILE_DIR)/10_eco.def \
	    CLUSTER_VT_DESIGN=$(ECO_DIR)/final.def CLUSTER_VT_BEFORE=$(CLUSTER_DIR)/10_eco.def CHECKS_DIR=$(ECO_CHECKS)
	$(call vt-mix,$(ECO_START).def,$(ECO_CHECKS)/cluster/vt_mix_start.rpt,$(call cluster_macros,$(ECO_CHECKS)/tile/vt_mix.rpt) VT_REPORT_ONLY=1)

# every chain of the ECO's netlist with the release tile's
eco-scan-shift:
	$(MAKE) $(eco_as_built) cluster-scan-shift CLUSTER_SCAN_NETLIST=$(ECO_DIR)/final.v TILE_SCAN_NETLIST=$(TILE_DIR)/12_final.v \
	    CHECKS_DIR=$(ECO_CHECKS)

# a chain of the ECO's netlist cut halfway fails the trace, and a clock gate without its test enable fails the shift
eco_scan_faults := $(ECO_CHECKS)/cluster/scan_faults
eco-scan-shift-fault:
	$(MAKE) $(eco_as_built) $(ECO_DIR)/final.odb
	@rm -rf $(eco_scan_faults) && mkdir -p $(eco_scan_faults)
	for case in cut:"^FAIL chain [0-9]+ stops after" gate:"^FAIL chain [0-9]+: .* [1-9][0-9]* wrong"; do \
	    name=$${case%%:*}; \
	    python3 tests/cases/scan_shift/break.py $$name $(ECO_DIR)/final.v $(eco_scan_faults)/$$name.v || exit 1; \
	    ! $(SCAN_SHIFT) --top $(CLUSTER) --netlist $(eco_scan_faults)/$$name.v --netlist $(TILE_DIR)/12_final.v \
	        --models $(cluster_models) --out $(eco_scan_faults)/$$name > $(eco_scan_faults)/$$name.log 2>&1 || exit 1; \
	    grep -E "$${case#*:}" $(eco_scan_faults)/$$name.log || exit 1; \
	done

# with the parasitics that the ECO's final step writes, as the release's finish stage writes its own; the
# script is the ECO's copy, which reads the ECO's constraints
ECO_FLAT_DIR := $(ECO_CHECKS)/flat_timing
eco-flat-timing:
	$(MAKE) $(eco_as_built) eco-sources $(ECO_DIR)/final.odb $(TILE_DIR)/12_final.odb
	@mkdir -p $(ECO_FLAT_DIR)
	for mode in func shift; do \
	    FLAT_CLUSTER_NETLIST=$(ECO_DIR)/final.v FLAT_CLUSTER_SPEF=$(ECO_DIR)/final.spef \
	        FLAT_TILE_NETLIST=$(TILE_DIR)/12_final.v FLAT_TILE_SPEF=$(TILE_DIR)/12_final.spef FLAT_MODE=$$mode \
	        FLAT_REPORT=$(ECO_FLAT_DIR)/$$mode.rpt $(LAYOUT) $(ECO_SRC)/scripts/flat_timing.tcl > $(ECO_FLAT_DIR)/$$mode.log 2>&1 \
	        || { grep -E "^(Error|flat timing)" $(ECO_FLAT_DIR)/$$mode.log; cat $(ECO_FLAT_DIR)/$$mode.rpt 2> /dev/null; exit 1; }; \
	done
	cat $(ECO_FLAT_DIR)/func.rpt $(ECO_FLAT_DIR)/shift.rpt

# the patched RTL and bench's file list for the simulator, made as the release's is
$(ECO_SIM_DIR)/files.f: $(ECO_SRC)/.applied $(ECO_DESIGN)
	@mkdir -p $(ECO_SIM_DIR)
	printf '%s\n' $(call design_files,$(ECO_DESIGN)) $(BENCH_CELL_MODEL) > $@
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/models.f $(ECO_SRC)/tb/run.f >> $@

# the release's four-state runs on the patched RTL and bench
eco-bench-four-state: eco-sources $(ECO_SIM_DIR)/files.f
	$(MAKE) -o $(ECO_SIM_DIR)/files.f bench-four-state SIM_DIR=$(ECO_SIM_DIR)

# The release's parasitics and view scripts read the stage 12_final of their folder, so the ECO's final
# database takes that name in a folder of its own: SPEF at each corner, then the views, one corner a session.
ECO_CLUSTER := $(ECO_DIR)/cluster
ECO_HANDOFF_VIEWS := $(patsubst $(CLUSTER_DIR)/%,$(ECO_CLUSTER)/%,$(CLUSTER_HANDOFF_VIEWS))
eco-views:
	$(MAKE) $(eco_as_built) $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_CLUSTER)
	ln -sfn ../final.odb $(ECO_CLUSTER)/12_final.odb
	$(MAKE) -o $(ECO_CLUSTER)/12_final.odb cluster-views CLUSTER_DIR=$(ECO_CLUSTER) CLUSTER_SDC=$(ECO_SDC)

# as make handoff gathers it, with the ECO cluster in place of the release's
eco-handoff:
	$(MAKE) eco-views
	$(MAKE) eco-vt-mix
	$(MAKE) $(eco_as_built) $(ECO_GDS) $(TILE_VIEWS)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/12_final_$(corner).spef)
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)/$(CLUSTER) $(ECO_HANDOFF)/$(TILE)
	cp $(ECO_HANDOFF_VIEWS) $(ECO_GDS) $(ECO_HANDOFF)/$(CLUSTER)/
	cp $(ECO_DIR)/final.v $(ECO_HANDOFF)/$(CLUSTER)/$(CLUSTER).v
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_ff.lib $(TILE_VIEWS)/$(TILE)_tt.lib \
	    $(TILE_GDS) $(ECO_HANDOFF)/$(TILE)/
	cp $(TILE_DIR)/12_final.v $(ECO_HANDOFF)/$(TILE)/$(TILE).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO_CLUSTER)/12_final_$$corner.spef $(ECO_HANDOFF)/$(CLUSTER)/$(CLUSTER)_$$corner.spef && \
	    cp $(TILE_DIR)/12_final_$$corner.spef $(ECO_HANDOFF)/$(TILE)/$(TILE)_$$corner.spef || exit 1; \
	done
	cp $(ECO_CHECKS)/cluster/vt_mix.rpt $(ECO_CHECKS)/cluster/vt_mix_before.rpt $(ECO_HANDOFF)/$(CLUSTER)/
	cp $(ECO_CHECKS)/tile/vt_mix.rpt $(ECO_CHECKS)/tile/vt_mix_before.rpt $(ECO_HANDOFF)/$(TILE)/
	cd $(ECO_HANDOFF) && sha256sum */* > SHA256SUMS && cat SHA256SUMS

eco-handoff-check:
	$(MAKE) handoff-check HANDOFF_DIR=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS)

eco-handoff-check-fault:
	$(MAKE) handoff-check-fault HANDOFF_DIR=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS)

# an ECO's own release checks, beside those of every ECO
ECO_OWN_CHECKS_corrections := eco-bench-reset-access eco-bench-multipliers
eco-release-checks:
	$(MAKE) eco-size
	$(MAKE) eco-vt-mix
	$(MAKE) eco-scan-shift
	$(MAKE) eco-flat-timing
	$(MAKE) eco-bench-four-state
	$(MAKE) eco-bench-limit
	$(MAKE) eco-bench-monitors
	$(MAKE) eco-bench-monitors-fault
	$(foreach check,$(ECO_OWN_CHECKS_$(ECO)),$(MAKE) $(check)$(newline))
	$(MAKE) eco-handoff
	$(MAKE) eco-handoff-check
	$(MAKE) eco-handoff-check-fault

# Release 1.1 from a clean checkout: release 1.0's tile with its whole sign-off, which the ECO's sign-off reads
# as its level, and its cluster to GDS, as make signoff builds them; then the ECO, its whole sign-off and checks.
release-1.1:
	$(MAKE) tile-signoff
	$(MAKE) cluster-gds
	$(MAKE) ECO=iteration_limit eco-gds
	$(MAKE) ECO=iteration_limit eco-sources-check
	$(MAKE) ECO=iteration_limit eco-signoff
	$(MAKE) ECO=iteration_limit eco-release-checks

# Release 1.2 from a clean checkout: release 1.1's cluster, its ECO on it, the tile's whole sign-off with
# the new constraints, then the cluster's whole sign-off and release checks.
.PHONY: release-1.2
release-1.2:
	$(MAKE) cluster-gds
	$(MAKE) ECO=corrections eco-gds
	$(MAKE) ECO=corrections eco-sources-check
	$(MAKE) ECO=corrections eco-tile-signoff
	$(MAKE) ECO=corrections eco-signoff
	$(MAKE) ECO=corrections eco-release-checks

# the picture of the ECO's cells in the README, from the ECO's final DEF against its start's
ECO_PICTURE_iteration_limit := doc/pictures/$(CLUSTER)_eco.png
ECO_PICTURE := $(or $(ECO_PICTURE_$(ECO)),doc/pictures/$(CLUSTER)_$(ECO).png)
.PHONY: eco-picture
eco-picture:
	$(MAKE) $(eco_as_built) $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE=$(ECO_PICTURE) \
	    PICTURE_LEFS="$(CLUSTER_MACRO_LEF)" PICTURE_BEFORE=$(ECO_START).def \
	    $(PIN) openroad -gui -no_init -exit eco/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/picture.log; exit 1; }
	grep "^picture: " $(ECO_DIR)/logs/picture.log
