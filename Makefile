# ---------------------------------------------------------------
# Makefile                     Implementation flow by stage
# ---------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL    ?= rsmp_plane
# Threads pinned by level, since a run repeats exactly only at a fixed
# count. make signoff builds the levels one after the other, and the
# top, which routes longest, takes more of the machine.
THREADS_rsmp_plane := 8
THREADS_rsmp_top   := 10
THREADS  := $(or $(THREADS_$(LEVEL)),8)
PYTHON   ?= $(or $(PYTHON_EXE),python3)
YOSYS    ?= yosys
OPENROAD ?= openroad

FLOW_DIR  := flow
BUILD_DIR := build/$(LEVEL)
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs
REPORTS   := $(BUILD_DIR)/reports

include $(FLOW_DIR)/$(LEVEL)/files.mk
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files found for $(LEVEL))
endif

# Constraints of the level. A value from the environment is not taken,
# because make signoff runs each level in a make of its own, which
# inherits the names of the level before it.
SDC_FILE := constraints/$(LEVEL).sdc
ifneq ($(filter environment undefined,$(origin PLACE_SDC_FILE)),)
PLACE_SDC_FILE := $(SDC_FILE)
endif
ifneq ($(filter environment undefined,$(origin SETUP_SDC_FILE)),)
SETUP_SDC_FILE := $(SDC_FILE)
endif
LONGLIFE_TCL   ?= constraints/longlife.tcl

export LEVEL FLOW_DIR BUILD_DIR THREADS RTL_FILES SDC_FILE SETUP_SDC_FILE LONGLIFE_TCL FLOW_HOME PYTHON \
       BLOCK_LATENCY BLOCK_GDS

# ---------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------

# A stage runs again when the content of one of its inputs changes.
COMMON_INPUTS    := $(FLOW_DIR)/common/platform.tcl $(FLOW_DIR)/$(LEVEL)/settings.tcl
OPENROAD_INPUTS  := $(COMMON_INPUTS) $(FLOW_DIR)/common/open.tcl $(BLOCK_VIEWS)
TIMING_INPUTS    := $(FLOW_DIR)/common/timing.tcl $(FLOW_DIR)/common/settings_place.tcl \
                    $(SDC_FILE) $(SETUP_SDC_FILE) $(LONGLIFE_TCL) constraints/signoff_sdc.tcl

SYNTH_INPUTS     := $(COMMON_INPUTS) $(FLOW_DIR)/common/synth.tcl \
                    $(FLOW_DIR)/common/settings_synth.tcl $(RTL_FILES) scripts/synth_counts.py \
                    $(FLOW_DIR)/$(LEVEL)/files.mk
FLOORPLAN_INPUTS := $(OPENROAD_INPUTS) $(FLOW_DIR)/common/floorplan.tcl \
                    $(FLOW_DIR)/common/settings_floorplan.tcl $(FLOW_DIR)/common/scan_swap.tcl \
                    $(FLOW_DIR)/$(LEVEL)/floorplan.tcl $(BUILD_DIR)/1_synth.v
PDN_INPUTS       := $(OPENROAD_INPUTS) $(FLOW_DIR)/common/pdn.tcl \
                    $(FLOW_DIR)/$(LEVEL)/pdn.tcl $(BUILD_DIR)/2_floorplan.odb
GPL_INPUTS       := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/global_place.tcl \
                    $(PLACE_SDC_FILE) $(wildcard $(FLOW_DIR)/$(LEVEL)/global_place.tcl) \
                    $(wildcard $(FLOW_DIR)/$(LEVEL)/repeaters.tcl) $(BUILD_DIR)/2_pdn.odb
PLACE_INPUTS     := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/detail_place.tcl \
                    $(PLACE_SDC_FILE) scripts/render_placement.py $(BUILD_DIR)/3_gpl.odb
SCAN_INPUTS      := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/scan_stitch.tcl \
                    $(FLOW_DIR)/$(LEVEL)/scan.tcl $(BUILD_DIR)/3_place.odb
CTS_INPUTS       := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/cts.tcl \
                    $(FLOW_DIR)/common/settings_cts.tcl $(FLOW_DIR)/common/clock_nets.tcl \
                    $(FLOW_DIR)/$(LEVEL)/cts.tcl $(wildcard $(FLOW_DIR)/$(LEVEL)/repeaters.tcl) \
                    $(BLOCK_LATENCY) $(BUILD_DIR)/3_scan.odb
ROUTE_INPUTS     := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/route.tcl \
                    $(FLOW_DIR)/common/trunk_layers.tcl $(FLOW_DIR)/common/detail_route.tcl \
                    $(FLOW_DIR)/common/route_clean.tcl $(FLOW_DIR)/common/settings_route.tcl \
                    $(FLOW_DIR)/common/wide_nets.tcl $(FLOW_DIR)/common/settings_cts.tcl \
                    $(FLOW_DIR)/common/clock_nets.tcl $(wildcard $(FLOW_DIR)/$(LEVEL)/route.tcl) \
                    $(BUILD_DIR)/4_cts.odb
PIN_CLEAN        := $(wildcard $(FLOW_DIR)/$(LEVEL)/pin_clean.tcl)
ECO_INPUTS       := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/eco.tcl \
                    $(FLOW_DIR)/common/wide_nets.tcl \
                    $(FLOW_DIR)/common/trunk_layers.tcl $(FLOW_DIR)/common/route_clean.tcl \
                    $(FLOW_DIR)/common/settings_eco.tcl $(FLOW_DIR)/common/settings_route.tcl \
                    $(FLOW_DIR)/common/clock_nets.tcl \
                    $(FLOW_DIR)/common/settings_cts.tcl $(FLOW_DIR)/common/settings_final.tcl \
                    $(wildcard $(FLOW_DIR)/$(LEVEL)/route.tcl) $(wildcard $(FLOW_DIR)/$(LEVEL)/eco.tcl) \
                    $(PIN_CLEAN) $(BUILD_DIR)/5_route.odb
FINAL_INPUTS     := $(OPENROAD_INPUTS) $(TIMING_INPUTS) $(FLOW_DIR)/common/final.tcl \
                    $(FLOW_DIR)/common/settings_final.tcl $(FLOW_DIR)/common/stream_gds.py \
                    $(FLOW_DIR)/common/render_layout.py $(BLOCK_GDS) $(BUILD_DIR)/5_eco.odb
VIEWS_INPUTS     := $(OPENROAD_INPUTS) $(SDC_FILE) $(LONGLIFE_TCL) constraints/signoff_sdc.tcl \
                    $(FLOW_DIR)/common/write_views.tcl \
                    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef

TOOL_VERSIONS = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null | head -1)
STAMP = $(PYTHON) scripts/stamp.py --var "tools=$(TOOL_VERSIONS)" --var "flow_home=$(FLOW_HOME)" \
        --var "threads=$(THREADS)"

# Run one stage with its log, and keep its time
define run_stage
	@test -d "$(FLOW_HOME)/platforms/asap7" || \
	    { echo "FLOW_HOME must point at the flow scripts whose ASAP7 platform the flow reads"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(LEVEL): $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(LOGS)/$(1).log; \
	    echo "== $(LEVEL): $(1) failed, see $(LOGS)/$(1).log"; \
	    exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(REPORTS)/time_$(1).txt; \
	echo "== $(LEVEL): $(1) done in $$(( $$(date +%s) - start )) s"
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

.PHONY: synth floorplan pdn gpl place scan cts route eco final views ci-flow clean FORCE

VIEW_DIR   := $(BUILD_DIR)/views
VIEW_FILES := $(VIEW_DIR)/$(LEVEL).lef \
              $(foreach corner,ss tt ff,$(VIEW_DIR)/$(LEVEL)_$(corner).lib $(VIEW_DIR)/$(LEVEL)_$(corner).latency)

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/2_pdn.odb
gpl:       $(BUILD_DIR)/3_gpl.odb
place:     $(BUILD_DIR)/3_place.odb
scan:      $(BUILD_DIR)/3_scan.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
eco:       $(BUILD_DIR)/5_eco.odb
final:     $(BUILD_DIR)/6_final.odb
views:     $(VIEW_FILES)

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan.sha: FORCE | $(BUILD_DIR)/1_synth.v
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(STAMPS)/pdn.sha: FORCE | $(BUILD_DIR)/2_floorplan.odb
	@$(STAMP) $@ $(PDN_INPUTS)

$(STAMPS)/gpl.sha: FORCE | $(BUILD_DIR)/2_pdn.odb
	@$(STAMP) $@ $(GPL_INPUTS)

$(STAMPS)/place.sha: FORCE | $(BUILD_DIR)/3_gpl.odb
	@$(STAMP) $@ $(PLACE_INPUTS)

$(STAMPS)/scan.sha: FORCE | $(BUILD_DIR)/3_place.odb
	@$(STAMP) $@ $(SCAN_INPUTS)

$(STAMPS)/cts.sha: FORCE | $(BUILD_DIR)/3_scan.odb
	@$(STAMP) $@ $(CTS_INPUTS)

$(STAMPS)/route.sha: FORCE | $(BUILD_DIR)/4_cts.odb
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(STAMPS)/eco.sha: FORCE | $(BUILD_DIR)/5_route.odb
	@$(STAMP) $@ $(ECO_INPUTS)

$(STAMPS)/final.sha: FORCE | $(BUILD_DIR)/5_eco.odb
	@$(STAMP) $@ $(FINAL_INPUTS)

$(STAMPS)/views.sha: FORCE | $(BUILD_DIR)/6_final.odb
	@$(STAMP) $@ $(VIEWS_INPUTS)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/common/synth.tcl)
	@$(PYTHON) scripts/synth_counts.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/common/floorplan.tcl)

$(BUILD_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,2_pdn,$(OPENROAD_RUN) $(FLOW_DIR)/common/pdn.tcl)

$(BUILD_DIR)/3_gpl.odb: $(STAMPS)/gpl.sha
	$(call run_stage,3_gpl,SDC_FILE=$(PLACE_SDC_FILE) $(OPENROAD_RUN) $(FLOW_DIR)/common/global_place.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call run_stage,3_place,SDC_FILE=$(PLACE_SDC_FILE) $(OPENROAD_RUN) $(FLOW_DIR)/common/detail_place.tcl)

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,3_scan,$(OPENROAD_RUN) $(FLOW_DIR)/common/scan_stitch.tcl)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,4_cts,$(OPENROAD_RUN) $(FLOW_DIR)/common/cts.tcl)

# Global routing, repair and the clock trunks alone, then every other net
# and then the nets left in markers, each in a session of its own, since
# the router reads blockages and wires only when it first reads the
# database
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call run_stage,5_route,$(OPENROAD_RUN) $(FLOW_DIR)/common/route.tcl)
	$(call run_stage,5_detail_route,$(OPENROAD_RUN) $(FLOW_DIR)/common/detail_route.tcl)
	$(call run_stage,5_route_clean,CLEAN_STAGE=5_route $(OPENROAD_RUN) $(FLOW_DIR)/common/route_clean.tcl)

# Repair of the routed database, routed again where it changed, then the
# nets left in markers, and at a level that has the script, the wire ends
# left in markers beside a macro's unused pins
$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,5_eco,$(OPENROAD_RUN) $(FLOW_DIR)/common/eco.tcl)
	$(call run_stage,5_eco_clean,CLEAN_STAGE=5_eco $(OPENROAD_RUN) $(FLOW_DIR)/common/route_clean.tcl)
	$(if $(PIN_CLEAN),$(call run_stage,5_pin_clean,$(OPENROAD_RUN) $(PIN_CLEAN)))

# The final stage also writes the GDS, DEF, netlist and parasitics
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call run_stage,6_final,$(OPENROAD_RUN) $(FLOW_DIR)/common/final.tcl)

$(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.def \
$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

# Each view in a session of its own
VIEW_RUN = VIEW_SOURCE=$(BUILD_DIR)/6_final.odb $(OPENROAD_RUN) $(FLOW_DIR)/common/write_views.tcl

$(VIEW_DIR)/$(LEVEL).lef: $(STAMPS)/views.sha
	$(call run_stage,views_lef,VIEW=lef $(VIEW_RUN))

$(VIEW_DIR)/$(LEVEL)_%.lib: $(STAMPS)/views.sha
	$(call run_stage,views_$*,VIEW=$* $(VIEW_RUN))

# The block's mean register clock arrival comes from the same session
$(VIEW_DIR)/$(LEVEL)_%.latency: $(VIEW_DIR)/$(LEVEL)_%.lib ;

# ---------------------------------------------------------------
# Bump feeds and pictures of a level that has the scripts
# ---------------------------------------------------------------

SOURCES_INPUTS := $(OPENROAD_INPUTS) $(FLOW_DIR)/$(LEVEL)/power_sources.tcl $(BUILD_DIR)/2_pdn.odb
PICTURE_INPUTS := $(OPENROAD_INPUTS) $(FLOW_DIR)/$(LEVEL)/picture.tcl \
                  $(FLOW_DIR)/$(LEVEL)/picture.py $(BUILD_DIR)/3_place.odb

ifneq ($(wildcard $(FLOW_DIR)/$(LEVEL)/power_sources.tcl),)
pdn place final: $(BUILD_DIR)/bumps.toml

$(STAMPS)/sources.sha: FORCE | $(BUILD_DIR)/2_pdn.odb
	@$(STAMP) $@ $(SOURCES_INPUTS)

$(BUILD_DIR)/bumps.toml: $(STAMPS)/sources.sha
	$(call run_stage,2_power_sources,SOURCES_DB=$(BUILD_DIR)/2_pdn.odb $(OPENROAD_RUN) $(FLOW_DIR)/$(LEVEL)/power_sources.tcl)

$(BUILD_DIR)/plane_stacks.txt $(BUILD_DIR)/plane_sources.toml: $(BUILD_DIR)/bumps.toml
endif

ifneq ($(wildcard $(FLOW_DIR)/$(LEVEL)/picture.tcl),)
place: $(REPORTS)/3_place.png

$(STAMPS)/picture.sha: FORCE | $(BUILD_DIR)/3_place.odb
	@$(STAMP) $@ $(PICTURE_INPUTS)

$(REPORTS)/3_place.png: $(STAMPS)/picture.sha
	$(call run_stage,3_picture,PICTURE_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD_RUN) $(FLOW_DIR)/$(LEVEL)/picture.tcl)

$(REPORTS)/3_place_grid.png: $(REPORTS)/3_place.png
endif

FORCE:

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------

# The partition through global placement, held to its floorplan, grid and
# constraint checks
ci-flow:
	$(MAKE) LEVEL=rsmp_plane gpl
	$(PYTHON) scripts/flow_checks.py build/rsmp_plane

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# Every level from its sources to GDS, then sign-off on the partition and
# on the top, in every mode at every corner, then the project's own
# checks. Each step runs even when one before it fails, and the target
# fails when any did. It runs outside CI.
SIGNOFF_LEVELS := rsmp_plane rsmp_top
SIGNOFF_JOBS   := 8

.PHONY: signoff signoff-build signoff-plane signoff-top
signoff:
	@failed=""; \
	$(MAKE) signoff-build || failed="$$failed build"; \
	$(MAKE) signoff-plane || failed="$$failed rsmp_plane"; \
	$(MAKE) signoff-top || failed="$$failed rsmp_top"; \
	$(MAKE) handoff-views || failed="$$failed handoff-views"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level built, signed off and checked"

signoff-build:
	$(MAKE) LEVEL=rsmp_plane final views
	$(MAKE) LEVEL=rsmp_top final

signoff-plane:
	signoff run signoff/rsmp_plane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rsmp_plane

# The bump list that sign-off reads is the flow's, kept in signoff/
signoff-top:
	@tail -n +5 signoff/rsmp_top.bumps.toml | diff -q - build/rsmp_top/bumps.toml > /dev/null || \
	    { echo "signoff/rsmp_top.bumps.toml differs from build/rsmp_top/bumps.toml: copy the flow's list"; exit 1; }
	signoff run signoff/rsmp_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/rsmp_top

clean:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports \
	    $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_pdn.odb \
	    $(BUILD_DIR)/3_gpl.odb $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.def \
	    $(BUILD_DIR)/3_scan.odb $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/5_route_trunks.odb \
	    $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_eco.odb \
	    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v \
	    $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.spef $(VIEW_DIR) \
	    $(BUILD_DIR)/synth_abc.constr

# ---------------------------------------------------------------
# Own checks beside sign-off
# ---------------------------------------------------------------

STA            ?= sta
OWN_CHECKS_LOG := build/own_checks/logs
OWN_CHECKS     := clock_slew trunk_layers scan_shift xprop flat_timing targets timing_model ir_spec

own_check_clock_slew   = $(OPENROAD) -no_init -no_splash -exit scripts/check_clock_slew.tcl
own_check_trunk_layers = $(OPENROAD) -python -no_init -no_splash scripts/check_trunk_layers.py
own_check_scan_shift   = $(PYTHON) scripts/check_scan_shift.py
own_check_xprop        = $(PYTHON) scripts/check_xprop.py
own_check_flat_timing  = $(STA) -no_init -no_splash -exit scripts/check_flat_timing.tcl
own_check_targets      = $(OPENROAD) -python -no_init -no_splash scripts/check_targets.py
own_check_timing_model = $(OPENROAD) -no_init -no_splash -exit scripts/check_timing_model.tcl
own_check_ir_spec      = $(OPENROAD) -no_init -no_splash -exit scripts/check_ir_spec.tcl

# Each check runs on what the flow and sign-off have written so far, and
# one whose inputs are missing fails.
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECKS_LOG)
	@failed=0; \
	$(foreach check,$(OWN_CHECKS), \
	    if $(own_check_$(check)) > $(OWN_CHECKS_LOG)/$(check).log 2>&1; then status=ok; \
	    else status=FAIL; failed=$$((failed + 1)); fi; \
	    verdict=$$(grep '^CHECK' $(OWN_CHECKS_LOG)/$(check).log | tail -n 1); \
	    printf '%-5s %-13s %s\n' $$status $(check) "$${verdict:-no verdict, see $(OWN_CHECKS_LOG)/$(check).log}";) \
	echo "$$failed of $(words $(OWN_CHECKS)) own checks failed, logs in $(OWN_CHECKS_LOG)"; \
	test $$failed -eq 0

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

# handoff runs the final stages that are out of date, the partition's
# views first because the top reads them. handoff-only collects from the
# databases as they stand and runs no flow stage. Both write build/handoff
# and copy the reviewed views and the manifest into handoff/.
RUN         ?=
HANDOFF_DIR := build/handoff
HANDOFF_LOG := $(HANDOFF_DIR)/logs

# Views of one level for the hand-off, by the views stage's script with
# the derated models, one session a view. The partition's own views in
# build/rsmp_plane/views stay as the top's flow reads them.
handoff_views = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS_$(1)) SDC_FILE=constraints/$(1).sdc \
                VIEW_SOURCE=build/$(1)/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_DERATED=1 \
                $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/common/write_views.tcl

.PHONY: handoff handoff-only handoff-views
handoff:
	@test -n "$(RUN)" || { echo "name the run that made the databases: make handoff RUN=R10"; exit 1; }
	$(MAKE) LEVEL=rsmp_plane final views
	$(MAKE) LEVEL=rsmp_top final
	$(MAKE) handoff-only RUN=$(RUN)

# Abstracts and derated timing models of both levels, which the own check
# of the timing models reads as well, so make signoff writes them before
# it. The top's abstract is then cut to the L outline, so the notch stays
# free.
handoff-views:
	@mkdir -p $(HANDOFF_LOG)
	@for view in lef ss tt ff; do \
	    echo "== hand-off: rsmp_plane view $$view"; \
	    VIEW=$$view $(call handoff_views,rsmp_plane) > $(HANDOFF_LOG)/views_rsmp_plane_$$view.log 2>&1 || \
	        { tail -n 20 $(HANDOFF_LOG)/views_rsmp_plane_$$view.log; exit 1; }; \
	    echo "== hand-off: rsmp_top view $$view"; \
	    VIEW=$$view $(call handoff_views,rsmp_top) > $(HANDOFF_LOG)/views_rsmp_top_$$view.log 2>&1 || \
	        { tail -n 20 $(HANDOFF_LOG)/views_rsmp_top_$$view.log; exit 1; }; \
	done

# The constraints are read with the models of each level in OpenSTA, and
# the models are compared with their databases. Both checks run before
# the manifest, which records their verdicts, and a failed check fails
# the target once the manifest is written.
handoff-only: handoff-views
	@test -n "$(RUN)" || { echo "name the run that made the databases: make handoff-only RUN=R10"; exit 1; }
	@$(PYTHON) scripts/handoff_lef.py --def build/rsmp_top/6_final.def $(HANDOFF_DIR)/rsmp_top/rsmp_top.lef
	@status=0; \
	for level in rsmp_plane rsmp_top; do \
	    echo "== hand-off: $$level constraints read with its models"; \
	    $(PYTHON) scripts/handoff_sdc.py --level $$level --views $(HANDOFF_DIR)/$$level --sta $(STA) \
	        --source build/$$level/6_final.odb --run $(RUN) > $(HANDOFF_LOG)/sdc_$$level.log 2>&1 || status=1; \
	    grep '^CHECK' $(HANDOFF_LOG)/sdc_$$level.log || \
	        { tail -n 5 $(HANDOFF_LOG)/sdc_$$level.log; echo "no verdict, see $(HANDOFF_LOG)/sdc_$$level.log"; }; \
	done; \
	echo "== hand-off: timing models against their databases"; \
	TIMING_MODEL_BUILD=$(HANDOFF_LOG)/timing_model \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_timing_model.tcl > $(HANDOFF_LOG)/timing_model.log 2>&1 || \
	    status=1; \
	grep '^CHECK' $(HANDOFF_LOG)/timing_model.log || echo "no verdict, see $(HANDOFF_LOG)/timing_model.log"; \
	$(PYTHON) scripts/handoff_manifest.py --run $(RUN) --out $(HANDOFF_DIR) \
	    --model-check $(HANDOFF_LOG)/timing_model.log \
	    --sdc-check $(HANDOFF_LOG)/sdc_rsmp_plane.log --sdc-check $(HANDOFF_LOG)/sdc_rsmp_top.log && exit $$status
