# ----------------------------------------------------------------------------
# Makefile - both levels from synthesis to GDS
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PROJECT   := $(abspath .)
BUILD     ?= $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
PYTHON_EXE ?= python3
export PYTHON_EXE

# Sources as the design descriptions list them. The slice's own file is left
# out at the top, where the slice is a macro.
ifndef RTL_FILES
RTL_FILES     := $(shell $(PYTHON_EXE) flow/design_files.py designs/cbt_slice.json)
endif
ifndef TOP_RTL_FILES
TOP_RTL_FILES := $(shell $(PYTHON_EXE) flow/design_files.py design.json cbt_slice)
endif

SLICE       := $(BUILD)/cbt_slice
TOP         := $(BUILD)/biggar_cbt
SLICE_VIEWS := $(SLICE)/views
TOP_VIEWS   := $(TOP)/views
SLICE_GDS   := $(SLICE)/11_final.gds
HANDOFF     := $(BUILD)/handoff

# Database that the slice views are written from. 7_cts lets the top start
# before the slice is routed.
SLICE_VIEWS_SOURCE ?= 11_final

export PROJECT FLOW_HOME THREADS SLICE_VIEWS SLICE_GDS
export SIGNOFF_MODE := func

STAGE_COMMON := flow/open.tcl flow/settings.tcl flow/run_stage.sh flow/report.tcl flow/port_clock.tcl
SLICE_SDC    := constraints/cbt_slice.sdc
TOP_SDC      := constraints/biggar_cbt.sdc

.PHONY: all place final slice top views top-views handoff signoff-files FORCE
.PHONY: ci-flow check-flow check-floorplan check-floorplan-selftest check-stream-selftest images clean
.PHONY: check-spacing check-spacing-selftest
.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-global-place slice-place
.PHONY: slice-cts slice-global-route slice-route slice-eco slice-fill slice-final
.PHONY: top-synth top-floorplan top-scan top-pdn top-global-place top-place
.PHONY: top-cts top-global-route top-route top-eco top-fill top-final

all: final
place: slice-place top-place
final: slice-final top-final
slice: slice-final
top: top-final
FORCE:

# ============================================================================
# Stages
# ============================================================================
# stage LEVEL_DIR LEVEL STAGE SCRIPT PREVIOUS SDC [OTHER_INPUTS]
# The floorplan reads the synthesized netlist, every later stage the previous
# stage's database.
define stage
$(1)/$(3).digest: FORCE $(5) $(7)
	@flow/digest.sh $$@ $(4) $(STAGE_COMMON) $(6) $(5) $(7) $(if $(findstring global_place,$(3)),flow/clock_gates.tcl flow/scan_stitch.tcl)
$(1)/$(3).odb: $(1)/$(3).digest
	LEVEL=$(2) BUILD_DIR=$(1) STAGE=$(3) INPUT_DB=$(filter-out %/1_synth.odb,$(5)) flow/run_stage.sh $(2) $(3) $(4)
endef

# Stages after placement, the final files and one extraction a corner
# route_stages LEVEL_DIR LEVEL SDC [FINAL_INPUTS]
define route_stages
$(eval $(call stage,$(1),$(2),7_cts,flow/cts.tcl,$(1)/6_place.odb,$(3),flow/clock_balance.tcl flow/clock_top.tcl flow/slice_views.tcl))
$(eval $(call stage,$(1),$(2),8_global_route,flow/global_route.tcl,$(1)/7_cts.odb,$(3),flow/port_clock.tcl))
$(eval $(call stage,$(1),$(2),9_detail_route,flow/detail_route.tcl,$(1)/8_global_route.odb,$(3)))
# The ECO stage fails on any route violation or open net, so a level whose
# ECO route is not clean stops here and has no fill
$(eval $(call stage,$(1),$(2),9_eco,flow/eco.tcl,$(1)/9_detail_route.odb,$(3),flow/eco_repair.tcl flow/extract.tcl flow/port_clock.tcl flow/vt_swap.tcl))
$(eval $(call stage,$(1),$(2),10_fill,flow/fill.tcl,$(1)/9_eco.odb,$(3)))
$(eval $(call stage,$(1),$(2),11_final,flow/final.tcl,$(1)/10_fill.odb,$(3),flow/stream.py $(4)))
$(1)/11_final.def $(1)/11_final.v $(1)/11_final.gds: $(1)/11_final.odb ;
$(eval $(call parasitics,$(1),$(2),$(3),slow,WC))
$(eval $(call parasitics,$(1),$(2),$(3),typical,TC))
$(eval $(call parasitics,$(1),$(2),$(3),fast,BC))
endef

# parasitics LEVEL_DIR LEVEL SDC ROLE CORNER
define parasitics
$(1)/11_final_$(4).digest: FORCE $(1)/11_final.odb
	@flow/digest.sh $$@ flow/parasitics.tcl flow/clock_balance.tcl flow/slice_views.tcl $(STAGE_COMMON) $(3) $(1)/11_final.odb CORNER=$(5)
$(1)/11_final_$(4).spef: $(1)/11_final_$(4).digest
	LEVEL=$(2) BUILD_DIR=$(1) STAGE=11_final_$(4) CORNER=$(5) INPUT_DB=$(1)/11_final.odb \
	  flow/run_stage.sh $(2) 11_final_$(4) flow/parasitics.tcl
endef

# Abstract and timing views, one corner a session, with each corner's own
# SPEF when they are written from the final database
# views LEVEL_DIR LEVEL SDC VIEWS_DIR SOURCE
define views
$(4)/views.digest: FORCE $(1)/$(5).odb $(call views_spef,$(1),$(5),slow typical fast)
	@flow/digest.sh $$@ flow/views.tcl $(STAGE_COMMON) $(3) $(1)/$(5).odb $(call views_spef,$(1),$(5),slow typical fast)
$(4)/$(2)_slow.lib $(4)/$(2).lef &: $(4)/views.digest
	$(call view_session,$(1),$(2),$(4),$(5),WC,slow)
$(4)/$(2)_typical.lib: $(4)/views.digest
	$(call view_session,$(1),$(2),$(4),$(5),TC,typical)
$(4)/$(2)_fast.lib: $(4)/views.digest
	$(call view_session,$(1),$(2),$(4),$(5),BC,fast)
endef
# A database from before the tree has an ideal clock, whose unbuffered net
# would otherwise be timed as wire
tree_built = $(if $(filter 7_cts 8_% 9_% 10_% 11_%,$(1)),1,0)
views_spef = $(if $(filter 11_final,$(2)),$(foreach role,$(3),$(1)/11_final_$(role).spef))
view_session = LEVEL=$(2) BUILD_DIR=$(1) STAGE=views_$(6) CORNER=$(5) INPUT_DB=$(1)/$(4).odb \
	  VIEWS_DIR=$(3) VIEWS_SPEF=$(call views_spef,$(1),$(4),$(6)) CLOCK_TREE_BUILT=$(call tree_built,$(4)) \
	  flow/run_stage.sh $(2) views_$(6) flow/views.tcl

# ============================================================================
# Slice
# ============================================================================
# Synthesis takes its clock period from its .mk file, not from the SDC
$(SLICE)/1_synth.digest: FORCE
	@flow/digest.sh $@ $(RTL_FILES) flow/cbt_slice.mk flow/synth.tcl flow/abc_map.script flow/orfs_synth.sh

$(SLICE)/1_synth.odb: $(SLICE)/1_synth.digest
	BUILD_DIR=$(SLICE) RTL_FILES="$(RTL_FILES)" flow/orfs_synth.sh cbt_slice

$(eval $(call stage,$(SLICE),cbt_slice,2_floorplan,flow/floorplan_slice.tcl,$(SLICE)/1_synth.odb,$(SLICE_SDC)))
$(eval $(call stage,$(SLICE),cbt_slice,3_scan,flow/scan_insert.tcl,$(SLICE)/2_floorplan.odb,$(SLICE_SDC)))
$(eval $(call stage,$(SLICE),cbt_slice,4_pdn,flow/pdn_slice.tcl,$(SLICE)/3_scan.odb,$(SLICE_SDC)))
$(eval $(call stage,$(SLICE),cbt_slice,5_global_place,flow/global_place.tcl,$(SLICE)/4_pdn.odb,$(SLICE_SDC)))
$(eval $(call stage,$(SLICE),cbt_slice,6_place,flow/place.tcl,$(SLICE)/5_global_place.odb,$(SLICE_SDC)))

slice-synth:        $(SLICE)/1_synth.odb
slice-floorplan:    $(SLICE)/2_floorplan.odb
slice-scan:         $(SLICE)/3_scan.odb
slice-pdn:          $(SLICE)/4_pdn.odb
slice-global-place: $(SLICE)/5_global_place.odb
slice-place:        $(SLICE)/6_place.odb

$(eval $(call route_stages,$(SLICE),cbt_slice,$(SLICE_SDC)))

slice-cts:          $(SLICE)/7_cts.odb
slice-global-route: $(SLICE)/8_global_route.odb
slice-route:        $(SLICE)/9_detail_route.odb
slice-eco:          $(SLICE)/9_eco.odb
slice-fill:         $(SLICE)/10_fill.odb
slice-final:        $(SLICE)/11_final.gds $(SLICE)/11_final_slow.spef $(SLICE)/11_final_typical.spef $(SLICE)/11_final_fast.spef

$(eval $(call views,$(SLICE),cbt_slice,$(SLICE_SDC),$(SLICE_VIEWS),$(SLICE_VIEWS_SOURCE)))

SLICE_VIEW_FILES := $(SLICE_VIEWS)/cbt_slice.lef $(foreach role,slow typical fast,$(SLICE_VIEWS)/cbt_slice_$(role).lib)
views: $(SLICE_VIEW_FILES)

# ============================================================================
# Top
# ============================================================================
# Every top stage follows the slice views through synthesis
$(TOP)/1_synth.digest: FORCE $(SLICE_VIEW_FILES)
	@flow/digest.sh $@ $(TOP_RTL_FILES) flow/biggar_cbt.mk flow/synth.tcl flow/abc_map.script flow/orfs_synth.sh $(SLICE_VIEW_FILES)

$(TOP)/1_synth.odb: $(TOP)/1_synth.digest
	BUILD_DIR=$(TOP) RTL_FILES="$(TOP_RTL_FILES)" flow/orfs_synth.sh biggar_cbt

$(eval $(call stage,$(TOP),biggar_cbt,2_floorplan,flow/floorplan_top.tcl,$(TOP)/1_synth.odb,$(TOP_SDC)))
$(eval $(call stage,$(TOP),biggar_cbt,3_scan,flow/scan_insert.tcl,$(TOP)/2_floorplan.odb,$(TOP_SDC)))
$(eval $(call stage,$(TOP),biggar_cbt,4_pdn,flow/pdn_top.tcl,$(TOP)/3_scan.odb,$(TOP_SDC),flow/reset_sites.tcl))
$(eval $(call stage,$(TOP),biggar_cbt,5_global_place,flow/global_place.tcl,$(TOP)/4_pdn.odb,$(TOP_SDC)))
$(eval $(call stage,$(TOP),biggar_cbt,6_place,flow/place.tcl,$(TOP)/5_global_place.odb,$(TOP_SDC)))

top-synth:        $(TOP)/1_synth.odb
top-floorplan:    $(TOP)/2_floorplan.odb
top-scan:         $(TOP)/3_scan.odb
top-pdn:          $(TOP)/4_pdn.odb
top-global-place: $(TOP)/5_global_place.odb
top-place:        $(TOP)/6_place.odb

$(eval $(call route_stages,$(TOP),biggar_cbt,$(TOP_SDC),$(SLICE_GDS)))

top-cts:          $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_global_route.odb
top-route:        $(TOP)/9_detail_route.odb
top-eco:          $(TOP)/9_eco.odb
top-fill:         $(TOP)/10_fill.odb
top-final:        $(TOP)/11_final.gds $(TOP)/11_final_slow.spef $(TOP)/11_final_typical.spef $(TOP)/11_final_fast.spef

$(eval $(call views,$(TOP),biggar_cbt,$(TOP_SDC),$(TOP_VIEWS),11_final))

TOP_VIEW_FILES := $(TOP_VIEWS)/biggar_cbt.lef $(foreach role,slow typical fast,$(TOP_VIEWS)/biggar_cbt_$(role).lib)
top-views: $(TOP_VIEW_FILES)

# ============================================================================
# Hand-off and sign-off files
# ============================================================================
# handoff_sdc LEVEL_DIR LEVEL SDC MODE
# The tool writes each mode's constraints from the final database, with the
# budgets' reference registers resolved, because the project's SDC needs
# SIGNOFF_MODE and the sign-off command's own helper
define handoff_sdc
$(1)/handoff_$(4).sdc: $(1)/11_final.odb $(3) scripts/handoff_sdc.tcl
	LEVEL=$(2) BUILD_DIR=$(1) INPUT_DB=$(1)/11_final.odb SIGNOFF_MODE=$(4) SDC_FILE=$$@ \
	  flow/run_stage.sh $(2) handoff_sdc_$(4) scripts/handoff_sdc.tcl
endef

# handoff LEVEL_DIR LEVEL VIEWS_DIR SDC
define handoff
$(eval $(call handoff_sdc,$(1),$(2),$(4),func))
$(eval $(call handoff_sdc,$(1),$(2),$(4),shift))
$(HANDOFF)/$(2): $(1)/11_final.odb $(1)/11_final.gds $(1)/11_final.v $(3)/$(2).lef \
    $(foreach role,slow typical fast,$(1)/11_final_$(role).spef $(3)/$(2)_$(role).lib) \
    $(1)/handoff_func.sdc $(1)/handoff_shift.sdc
	rm -rf $$@
	mkdir -p $$@
	cp $(1)/11_final.odb $$@/$(2).odb
	cp $(1)/11_final.gds $$@/$(2).gds
	cp $(1)/11_final.v $$@/$(2).v
	cp $(3)/$(2).lef $$@/$(2).lef
	for role in slow typical fast; do \
	  cp $(1)/11_final_$$$$role.spef $$@/$(2)_$$$$role.spef; \
	  cp $(3)/$(2)_$$$$role.lib $$@/$(2)_$$$$role.lib; \
	done
	for mode in func shift; do \
	  cp $(1)/handoff_$$$$mode.sdc $$@/$(2)_$$$$mode.sdc; \
	done
endef
$(eval $(call handoff,$(SLICE),cbt_slice,$(SLICE_VIEWS),$(SLICE_SDC)))
$(eval $(call handoff,$(TOP),biggar_cbt,$(TOP_VIEWS),$(TOP_SDC)))

# Every view is read back once in a fresh tool session
handoff: $(HANDOFF)/cbt_slice $(HANDOFF)/biggar_cbt
	scripts/handoff_readback.sh --work $(BUILD)/handoff_readback $(HANDOFF)

handoff-readback:
	scripts/handoff_readback.sh --work $(BUILD)/handoff_readback $(HANDOFF)

.PHONY: handoff-readback

# Every file that the [files] and [[macro]] tables of signoff/*.toml name
signoff-files: $(SLICE)/1_synth.odb $(SLICE)/11_final.odb $(SLICE)/11_final.gds $(SLICE_VIEW_FILES) \
               $(TOP)/1_synth.odb $(TOP)/11_final.odb $(TOP)/11_final.gds

# ============================================================================
# Sign-off
# ============================================================================
# Both levels are built, the sign-off command runs whole on the slice and
# then on the top, and the project's own checks follow. Each step writes
# PASS or FAIL to its status file and never stops the steps after it. Only
# SIGNOFF PASS counts, since an OPEN verdict also exits 0.
STEPS         := $(BUILD)/signoff_steps
SIGNOFF_BUILD := signoff-files slice-final top-final
SIGNOFF_STEPS := signoff_cbt_slice signoff_biggar_cbt flat_timing \
                 scan_flush_cbt_slice scan_flush_biggar_cbt reset_x ack_latency_gate \
                 check_floorplan_cbt_slice check_floorplan_biggar_cbt \
                 check_routed_cbt_slice check_routed_biggar_cbt \
                 check_spacing_cbt_slice check_spacing_biggar_cbt

# The configurations name build/ of the project, so BUILD must be that
# folder or a link to it
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(or $(realpath $(BUILD)),$(abspath $(BUILD))),$(or $(realpath $(PROJECT)/build),$(PROJECT)/build))
$(error make signoff: BUILD must be $(PROJECT)/build or the folder it links to)
endif
endif

step_run = mkdir -p $(@D); if ( $(1) ) > $(@:.status=.log) 2>&1; then echo PASS > $@; else echo FAIL > $@; fi
verdict_passed = grep -m 1 '"verdict"' $(BUILD)/signoff/$(1)/report.json | grep -q '"PASS"'

# Each step follows the one before it
$(STEPS)/signoff_cbt_slice.status: $(SIGNOFF_BUILD) FORCE
	$(call step_run,signoff run signoff/cbt_slice.toml -j $(THREADS) && $(call verdict_passed,cbt_slice))

$(STEPS)/signoff_biggar_cbt.status: $(STEPS)/signoff_cbt_slice.status
	$(call step_run,signoff run signoff/biggar_cbt.toml -j $(THREADS) && $(call verdict_passed,biggar_cbt))

$(STEPS)/flat_timing.status: $(STEPS)/signoff_biggar_cbt.status
	$(call step_run,scripts/flat_timing.sh $(FLAT_ARGS) --out $(BUILD)/flat_timing)

# Scan flush of each routed netlist, the top's with the slice's traced chains
$(STEPS)/scan_flush_cbt_slice.status: $(STEPS)/flat_timing.status
	$(call step_run,LEVEL=cbt_slice BUILD_DIR=$(FLUSH) INPUT_DB=$(SLICE)/11_final.odb \
	  NETLIST=$(FLUSH)/cbt_slice_scan.v SIGNOFF_MODE=shift \
	  flow/run_stage.sh cbt_slice scan_netlist_cbt_slice flow/scan_netlist.tcl && \
	  scripts/scan_flush.sh --work $(FLUSH)/cbt_slice $(FLUSH)/cbt_slice_scan.v)

$(STEPS)/scan_flush_biggar_cbt.status: $(STEPS)/scan_flush_cbt_slice.status
	$(call step_run,LEVEL=biggar_cbt BUILD_DIR=$(FLUSH) INPUT_DB=$(TOP)/11_final.odb \
	  NETLIST=$(FLUSH)/biggar_cbt_scan.v SIGNOFF_MODE=shift \
	  flow/run_stage.sh biggar_cbt scan_netlist_biggar_cbt flow/scan_netlist.tcl && \
	  scripts/scan_flush.sh --block-models --work $(FLUSH)/biggar_cbt $(FLUSH)/biggar_cbt_scan.v \
	    $(FLUSH)/cbt_slice_scan.v)

$(STEPS)/reset_x.status: $(STEPS)/scan_flush_biggar_cbt.status
	$(call step_run,scripts/reset_x.sh --work $(CHECKS)/reset_x)

$(STEPS)/ack_latency_gate.status: $(STEPS)/reset_x.status
	$(call step_run,scripts/ack_latency_gate.sh --top $(TOP)/11_final.v --slice $(SLICE)/11_final.v \
	  --threads $(THREADS) --work $(BUILD)/ack_latency)

$(STEPS)/check_floorplan_cbt_slice.status: $(STEPS)/ack_latency_gate.status
	$(call step_run,LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/6_place.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh cbt_slice check_floorplan scripts/check_floorplan.tcl)

$(STEPS)/check_floorplan_biggar_cbt.status: $(STEPS)/check_floorplan_cbt_slice.status
	$(call step_run,LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/6_place.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh biggar_cbt check_floorplan scripts/check_floorplan.tcl)

# The routed check also holds the SLVT share
$(STEPS)/check_routed_cbt_slice.status: $(STEPS)/check_floorplan_biggar_cbt.status
	$(call step_run,LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/11_final.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh cbt_slice check_routed scripts/check_routed.tcl)

$(STEPS)/check_routed_biggar_cbt.status: $(STEPS)/check_routed_cbt_slice.status
	$(call step_run,LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/11_final.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh biggar_cbt check_routed scripts/check_routed.tcl)

# Metal spacing of each whole GDS, at every edge length
$(STEPS)/check_spacing_cbt_slice.status: $(STEPS)/check_routed_biggar_cbt.status
	$(call step_run,$(PYTHON_EXE) scripts/check_spacing.py $(SLICE)/11_final.gds --threads $(THREADS) \
	  --report $(CHECKS)/spacing_cbt_slice.rpt)

$(STEPS)/check_spacing_biggar_cbt.status: $(STEPS)/check_spacing_cbt_slice.status
	$(call step_run,$(PYTHON_EXE) scripts/check_spacing.py $(TOP)/11_final.gds --threads $(THREADS) \
	  --report $(CHECKS)/spacing_biggar_cbt.rpt)

signoff: $(STEPS)/check_spacing_biggar_cbt.status
	@mkdir -p $(STEPS)
	@for step in $(SIGNOFF_STEPS); do \
	  printf '%-28s %s\n' $$step "$$(cat $(STEPS)/$$step.status 2>/dev/null || echo 'FAIL, not run')"; \
	done | tee $(STEPS)/summary
	@grep -hs '^SIGNOFF' $(STEPS)/signoff_cbt_slice.log $(STEPS)/signoff_biggar_cbt.log || true
	@grep -hs '^SLVT' $(SLICE)/logs/check_routed.log $(TOP)/logs/check_routed.log || true
	@if grep -q FAIL $(STEPS)/summary; then \
	  echo "make signoff: failed steps, logs in $(STEPS)" >&2; exit 1; \
	fi

.PHONY: signoff

# ============================================================================
# Pictures and checks
# ============================================================================
$(SLICE)/cbt_slice_placed.png: $(SLICE)/6_place.odb flow/image.tcl flow/image.py
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$< IMAGE=$@ flow/run_stage.sh cbt_slice image flow/image.tcl

$(TOP)/biggar_cbt_placed.png: $(TOP)/6_place.odb flow/image.tcl flow/image.py
	LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$< IMAGE=$@ flow/run_stage.sh biggar_cbt image flow/image.tcl

images: $(SLICE)/cbt_slice_placed.png $(TOP)/biggar_cbt_placed.png

# Bump feed points of the top grid for the IR check. The file is committed,
# so this runs only when the top's outline or grid changes.
power-sources: $(TOP)/4_pdn.odb
	INPUT_DB=$< OUTPUT=signoff/biggar_cbt.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

.PHONY: power-sources

# Flow checks of the slice through global placement, in both modes
ci-flow: $(SLICE)/5_global_place.odb
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$< SIGNOFF_MODE=func \
	  flow/run_stage.sh cbt_slice check_flow_func scripts/check_flow.tcl
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$< SIGNOFF_MODE=shift \
	  flow/run_stage.sh cbt_slice check_flow_shift scripts/check_flow.tcl
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$< SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh cbt_slice check_floorplan scripts/check_floorplan.tcl

# The same checks on both placed levels
check-flow: $(SLICE)/6_place.odb $(TOP)/6_place.odb
	for mode in func shift; do \
	  LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/6_place.odb SIGNOFF_MODE=$$mode \
	    flow/run_stage.sh cbt_slice check_flow_$$mode scripts/check_flow.tcl; \
	  LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/6_place.odb SIGNOFF_MODE=$$mode \
	    flow/run_stage.sh biggar_cbt check_flow_$$mode scripts/check_flow.tcl; \
	done

check-floorplan:
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/6_place.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh cbt_slice check_floorplan scripts/check_floorplan.tcl
	LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/6_place.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh biggar_cbt check_floorplan scripts/check_floorplan.tcl

# The check must reject each tampered settings file
FLOORPLAN_CASES := tests/cases/settings_wide_channel.tcl tests/cases/settings_keepout_on_hub.tcl \
  tests/cases/settings_sync_chain_end.tcl

check-floorplan-selftest: $(SLICE)/5_global_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	  name=check_floorplan_selftest_$$(basename $$case .tcl); \
	  if LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/5_global_place.odb SETTINGS=$$case \
	        flow/run_stage.sh cbt_slice $$name scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed $$case" >&2; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  grep "FAIL $$expected" $(SLICE)/logs/$$name.log; \
	  echo "check_floorplan rejected $$case as expected"; \
	done

# The GDS stream must reject a layout whose vias KLayout could not resolve.
# --lyt-lefs keeps the .lyt's LEF paths, which count from the DEF's folder.
STREAM_CASE := tests/cases/stream_two_inverters.def
STREAM_ARGS := --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

check-stream-selftest:
	mkdir -p $(BUILD)/stream_case
	$(PYTHON_EXE) flow/stream.py $(STREAM_CASE) $(BUILD)/stream_case/good.gds stream_case $(STREAM_ARGS)
	@if $(PYTHON_EXE) flow/stream.py $(STREAM_CASE) $(BUILD)/stream_case/lost_vias.gds stream_case \
	      $(STREAM_ARGS) --lyt-lefs; then \
	  echo "stream.py passed a GDS that lost its vias" >&2; exit 1; \
	else \
	  echo "stream.py rejected the GDS that lost its vias, as expected"; \
	fi

# Metal spacing of each level's GDS. The check must pass the clean case and
# reject an M3 wire end 12 nm from another wire, which the flow's deck passes.
SPACING_CASES := $(BUILD)/spacing_cases

check-spacing: $(SLICE)/11_final.gds $(TOP)/11_final.gds
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_spacing.py $(SLICE)/11_final.gds --threads $(THREADS) \
	  --report $(CHECKS)/spacing_cbt_slice.rpt
	$(PYTHON_EXE) scripts/check_spacing.py $(TOP)/11_final.gds --threads $(THREADS) \
	  --report $(CHECKS)/spacing_biggar_cbt.rpt

check-spacing-selftest:
	mkdir -p $(SPACING_CASES)
	$(PYTHON_EXE) tests/cases/spacing_gaps.py $(SPACING_CASES)
	$(PYTHON_EXE) scripts/check_spacing.py $(SPACING_CASES)/clean.gds
	@if $(PYTHON_EXE) scripts/check_spacing.py $(SPACING_CASES)/short_edge_gap.gds; then \
	  echo "check_spacing.py passed a 12 nm M3 gap" >&2; exit 1; \
	else \
	  echo "check_spacing.py rejected the 12 nm M3 gap, as expected"; \
	fi

clean:
	rm -rf $(SLICE) $(TOP)

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks of both levels, the slice through global placement with its
# flow and floorplan checks, and the early sign-off run of each level.
SIGNOFF_CI := $(BUILD)/ci

test:
	signoff run signoff/biggar_cbt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_CI)/biggar_cbt_function
	signoff run signoff/cbt_slice.toml --only lock,design,bench -j $(THREADS) \
	  --out $(SIGNOFF_CI)/cbt_slice_function
	$(MAKE) ci-flow check-floorplan-selftest check-stream-selftest check-spacing-selftest check-reset-x-selftest
	signoff run signoff/cbt_slice.toml --early $(SLICE)/5_global_place.odb -j $(THREADS) \
	  --out $(SIGNOFF_CI)/cbt_slice_early
	$(MAKE) top-ci-synth
	signoff run signoff/biggar_cbt.toml --early $(TOP)/ci_synth/1_synth.v -j $(THREADS) \
	  --out $(SIGNOFF_CI)/biggar_cbt_early

# The top's early check needs only the slice's pins, so CI writes the slice
# views from its global placement instead of waiting for the full placement.
CI_VIEWS := $(SLICE)/ci_views

$(CI_VIEWS)/cbt_slice.lef: $(SLICE)/5_global_place.odb
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) CORNER=WC INPUT_DB=$< VIEWS_DIR=$(CI_VIEWS) \
	  flow/run_stage.sh cbt_slice ci_views_slow flow/views.tcl

top-ci-synth: $(CI_VIEWS)/cbt_slice.lef
	BUILD_DIR=$(TOP)/ci_synth SLICE_VIEWS=$(CI_VIEWS) RTL_FILES="$(TOP_RTL_FILES)" flow/orfs_synth.sh biggar_cbt

.PHONY: test top-ci-synth

# ============================================================================
# Flat timing, gate-level acknowledge latency and routed floorplan
# ============================================================================
FLAT_TOP_NETLIST   ?= $(TOP)/11_final.v
FLAT_SLICE_NETLIST ?= $(SLICE)/11_final.v
FLAT_TOP_SPEF      ?= $(TOP)/11_final_{corner}.spef
FLAT_SLICE_SPEF    ?= $(SLICE)/11_final_{corner}.spef
FLAT_ARGS := --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
             --top-spef '$(FLAT_TOP_SPEF)' --slice-spef '$(FLAT_SLICE_SPEF)' --threads $(THREADS)

ACK_TOP_NETLIST   ?= $(TOP)/11_final.v
ACK_SLICE_NETLIST ?= $(SLICE)/11_final.v

.PHONY: flat-timing flat-timing-selftest bus-plan bus-plan-selftest ack-latency-gate ack-latency-gate-selftest check-routed check-routed-selftest
.PHONY: gate-bench gate-bench-selftest

flat-timing:
	scripts/flat_timing.sh $(FLAT_ARGS) --out $(BUILD)/flat_timing

# The check must reject a top netlist whose u_slice_3 is renamed
flat-timing-selftest:
	@if scripts/flat_timing.sh $(FLAT_ARGS) --case tests/cases/flat_timing_renamed_slice.sed \
	      --out $(BUILD)/flat_timing_selftest; then \
	  echo "flat_timing passed a top netlist without u_slice_3" >&2; exit 1; \
	else \
	  grep -h '^FAIL .*u_slice_3' $(BUILD)/flat_timing_selftest/func_slow.log; \
	  echo "flat_timing rejected tests/cases/flat_timing_renamed_slice.sed as expected"; \
	fi

# Bus plan and slice budget tables from the four flat runs
BUS_PLAN_FLAT      ?= $(BUILD)/flat_timing
BUS_PLAN_PLACEMENT ?= $(TOP)/reports/6_place.segments.rpt
BUS_PLAN_CASE      := tests/cases/bus_plan_cut_short.sed
BUS_PLAN_SELFTEST  := $(BUILD)/bus_plan_selftest

bus-plan:
	$(PYTHON_EXE) scripts/bus_plan_table.py --flat $(BUS_PLAN_FLAT) --placement $(BUS_PLAN_PLACEMENT)

# The generator must reject a shift_fast segment file cut short
bus-plan-selftest:
	rm -rf $(BUS_PLAN_SELFTEST)
	mkdir -p $(BUS_PLAN_SELFTEST)
	cp $(BUS_PLAN_FLAT)/{func,shift}_{slow,fast}.{segments,budgets}.tsv $(BUS_PLAN_SELFTEST)/
	sed -f $(BUS_PLAN_CASE) $(BUS_PLAN_FLAT)/shift_fast.segments.tsv > $(BUS_PLAN_SELFTEST)/shift_fast.segments.tsv
	@if $(PYTHON_EXE) scripts/bus_plan_table.py --flat $(BUS_PLAN_SELFTEST) --placement $(BUS_PLAN_PLACEMENT) \
	      --segments-out $(BUS_PLAN_SELFTEST)/bus_plan_segments.rst --budgets-out $(BUS_PLAN_SELFTEST)/slice_budgets.rst \
	      > $(BUS_PLAN_SELFTEST)/bus_plan.log 2>&1; then \
	  echo "bus_plan_table passed a segment file cut short" >&2; exit 1; \
	fi
	@grep 'BUS PLAN FAIL .*shift_fast.segments.tsv is cut short' $(BUS_PLAN_SELFTEST)/bus_plan.log
	@echo "bus_plan_table rejected $(BUS_PLAN_CASE) as expected"

ack-latency-gate:
	scripts/ack_latency_gate.sh --top $(ACK_TOP_NETLIST) --slice $(ACK_SLICE_NETLIST) \
	  --threads $(THREADS) --work $(BUILD)/ack_latency

# The check must reject a limit of 7 cycles, which the RTL's 8 exceeds
ack-latency-gate-selftest:
	@if scripts/ack_latency_gate.sh --rtl --limit 7 --threads $(THREADS) --work $(BUILD)/ack_latency_selftest; then \
	  echo "ack_latency_gate passed a limit of 7 cycles" >&2; exit 1; \
	else \
	  echo "ack_latency_gate rejected a limit of 7 cycles as expected"; \
	fi

# Every bench run of the sign-off configuration on both netlists
gate-bench:
	scripts/ack_latency_gate.sh --runs --top $(ACK_TOP_NETLIST) --slice $(ACK_SLICE_NETLIST) \
	  --threads $(THREADS) --work $(BUILD)/gate_bench

# The workload must fail with the clock gate of directory entry 1 held shut
GATE_CASE := tests/cases/gate_bench_entry_load_low.sed

gate-bench-selftest:
	@if scripts/ack_latency_gate.sh --top $(ACK_TOP_NETLIST) --slice $(ACK_SLICE_NETLIST) --case $(GATE_CASE) \
	      --threads $(THREADS) --work $(BUILD)/gate_bench_selftest; then \
	  echo "the gate-level bench passed $(GATE_CASE)" >&2; exit 1; \
	fi
	@grep -m 3 '^BENCH FAIL' $(BUILD)/gate_bench_selftest/sim_gate_top_workload_1.log
	@echo "the gate-level bench rejected $(GATE_CASE) as expected"

check-routed: $(SLICE)/11_final.odb $(TOP)/11_final.odb
	LEVEL=cbt_slice BUILD_DIR=$(SLICE) INPUT_DB=$(SLICE)/11_final.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh cbt_slice check_routed scripts/check_routed.tcl
	LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/11_final.odb SETTINGS=flow/settings.tcl \
	  flow/run_stage.sh biggar_cbt check_routed scripts/check_routed.tcl

# The check must reject the wide channel, the stray wires and the floating
# clock gate enable of the three cases
check-routed-selftest: $(TOP)/11_final.odb
	@if LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/11_final.odb \
	      SETTINGS=tests/cases/settings_wide_channel.tcl \
	      flow/run_stage.sh biggar_cbt check_routed_wide scripts/check_routed.tcl; then \
	  echo "check_routed passed a tampered settings file" >&2; exit 1; \
	fi
	@if LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/11_final.odb SETTINGS=flow/settings.tcl \
	      ROUTED_CASE=tests/cases/routed_wire_above_layers.tcl \
	      flow/run_stage.sh biggar_cbt check_routed_wires scripts/check_routed.tcl; then \
	  echo "check_routed passed stray wires" >&2; exit 1; \
	fi
	@if LEVEL=biggar_cbt BUILD_DIR=$(TOP) INPUT_DB=$(TOP)/11_final.odb SETTINGS=flow/settings.tcl \
	      FLOORPLAN_CASE=tests/cases/gate_off_scan_en.tcl \
	      flow/run_stage.sh biggar_cbt check_routed_gate scripts/check_routed.tcl; then \
	  echo "check_routed passed a clock gate off scan_en" >&2; exit 1; \
	fi
	@grep 'FAIL channel_width' $(TOP)/logs/check_routed_wide.log
	@grep -E 'FAIL .*(above M7|keep-out)' $(TOP)/logs/check_routed_wires.log
	@grep 'FAIL clock gate .* has SE off scan_en' $(TOP)/logs/check_routed_gate.log
	@echo "check_routed rejected all three cases as expected"

# ============================================================================
# Reset and scan simulations
# ============================================================================
CHECKS       := $(BUILD)/checks
FLUSH        := $(CHECKS)/scan_flush
RESET_X_ARGS ?=
DB           ?= $(SLICE)/5_global_place.odb
DB_LEVEL     ?= $(if $(findstring biggar_cbt,$(DB)),biggar_cbt,cbt_slice)
SLICE_DB     ?= $(SLICE)/6_place.odb
FLUSH_NETLISTS := $(FLUSH)/$(DB_LEVEL)_scan.v $(if $(filter biggar_cbt,$(DB_LEVEL)),$(FLUSH)/cbt_slice_scan.v)
FLUSH_ARGS     := $(if $(filter biggar_cbt,$(DB_LEVEL)),--block-models)

.PHONY: check-reset-x check-reset-x-selftest scan-flush scan-flush-selftest bench-cases

# The bench must fail on each bad RTL in tests/cases/bench_*.sed, applied to a
# copy of the sources; a case that changes no file is stale and fails too
BENCH_CASES := $(wildcard tests/cases/bench_*.sed)

bench-cases:
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .sed); \
	  copy=$(BUILD)/bench_cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r rtl tb designs design.json signoff doc flow constraints $$copy/; \
	  sed -i -f $$case $$copy/rtl/*.sv; \
	  if diff -rq rtl $$copy/rtl > /dev/null; then \
	    echo "$$case changes no RTL file" >&2; exit 1; \
	  fi; \
	  if (cd $$copy && signoff run signoff/biggar_cbt.toml --only design,bench -j $(THREADS) \
	        --out $$copy/result > $$copy/signoff.log 2>&1); then \
	    echo "the bench passed $$case" >&2; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL  bench' $$copy/signoff.log || ! grep -q '^PASS  design' $$copy/signoff.log; then \
	    echo "$$case did not fail in the bench, see $$copy/signoff.log" >&2; exit 1; \
	  fi; \
	  echo "the bench rejected $$case as expected"; \
	done

check-reset-x:
	scripts/reset_x.sh $(RESET_X_ARGS) --work $(CHECKS)/reset_x

# The check must fail when the skid buffers' count has no reset
check-reset-x-selftest:
	scripts/reset_x.sh --last-with-valid --case tests/cases/reset_x_missing_reset.patch \
	  --expect-fail u_slice_0.fto_valid --work $(CHECKS)/reset_x_selftest

# Stitched netlist of DB, and at the top the slice's own from SLICE_DB
define flush_netlists
LEVEL=$(DB_LEVEL) BUILD_DIR=$(FLUSH) INPUT_DB=$(DB) NETLIST=$(FLUSH)/$(DB_LEVEL)_scan.v \
  SIGNOFF_MODE=shift flow/run_stage.sh $(DB_LEVEL) scan_netlist_$(DB_LEVEL) flow/scan_netlist.tcl
if [ $(DB_LEVEL) = biggar_cbt ]; then \
  LEVEL=cbt_slice BUILD_DIR=$(FLUSH) INPUT_DB=$(SLICE_DB) NETLIST=$(FLUSH)/cbt_slice_scan.v \
    SIGNOFF_MODE=shift flow/run_stage.sh cbt_slice scan_netlist_cbt_slice flow/scan_netlist.tcl; \
fi
endef

scan-flush: $(DB)
	$(flush_netlists)
	scripts/scan_flush.sh $(FLUSH_ARGS) --work $(FLUSH)/$(DB_LEVEL) $(FLUSH_NETLISTS)

# The flush must fail with one chain link tied low
scan-flush-selftest: $(DB)
	$(flush_netlists)
	scripts/scan_flush.sh $(FLUSH_ARGS) --case tests/cases/scan_flush_broken_link.sed --expect-fail \
	  --work $(FLUSH)/$(DB_LEVEL)_selftest $(FLUSH_NETLISTS)

# ============================================================================
# Power and static IR drop
# ============================================================================
# Stand-in for the sign-off power and IR checks, on the activity of the own
# gate-level workload run. The workload is simulated only when its SAIF is
# missing: remove it after new netlists.
POWER_IR_FINAL ?= $(BUILD)
POWER_IR_DIR   ?= $(BUILD)/power_ir
POWER_IR_SAIF  := $(POWER_IR_DIR)/workload.saif
POWER_IR_ARGS   = --final $(POWER_IR_FINAL) --activity $(POWER_IR_SAIF) --threads $(THREADS)
POWER_IR_CASE  := tests/cases/power_grid_without_m8.tcl

.PHONY: power-ir power-ir-selftest

$(POWER_IR_SAIF):
	scripts/ack_latency_gate.sh --top $(POWER_IR_FINAL)/biggar_cbt/11_final.v \
	  --slice $(POWER_IR_FINAL)/cbt_slice/11_final.v --threads $(THREADS) \
	  --work $(POWER_IR_DIR)/activity --saif $@

# The top takes each slice's power from the slice's run, whose drop verdict
# does not hold it back
power-ir: $(POWER_IR_SAIF)
	status=0; \
	scripts/power_ir.sh --level cbt_slice $(POWER_IR_ARGS) --out $(POWER_IR_DIR) || status=1; \
	scripts/power_ir.sh --level biggar_cbt $(POWER_IR_ARGS) --out $(POWER_IR_DIR) || status=1; \
	exit $$status

# The check must reject the top grid without its M8 straps
power-ir-selftest: $(POWER_IR_SAIF)
	@if scripts/power_ir.sh --level biggar_cbt $(POWER_IR_ARGS) --case $(POWER_IR_CASE) \
	      --slice-result $(POWER_IR_DIR)/cbt_slice/summary.txt --out $(POWER_IR_DIR)/selftest; then \
	  echo "power_ir passed $(POWER_IR_CASE)" >&2; exit 1; \
	fi
	@grep -m 2 -E '^FAIL (grid|drop) ' $(POWER_IR_DIR)/selftest/biggar_cbt/power_ir.log
	@echo "power_ir rejected $(POWER_IR_CASE) as expected"
