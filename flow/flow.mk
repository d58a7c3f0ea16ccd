include tools/pnr.mk

LAYOUT_LEVELS := jrx_lane gazelle_jrx
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VIEWER ?= openroad
LAYOUT_CHECKS ?= fail

layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=constraints/$(1).sdc FLOW_CHECKS=$(LAYOUT_CHECKS)

# $(call layout_stage,LEVEL,SCRIPT,STAGE[,MORE_ENV])
layout_stage = mkdir -p build/$(1)/logs && \
  $(call layout_env,$(1)) $(4) $(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(3).log)

layout_settings = flow/setup.tcl flow/kit.tcl flow/parasitics.tcl flow/$(1).tcl

.PHONY: layout-ci views-jrx_lane $(foreach level,$(LAYOUT_LEVELS),place-$(level) floorplan-$(level) timing-$(level) check-floorplan-$(level) picture-$(level))

define layout_rules
build/$(1)/2_1_floorplan.odb: build/$(1)/1_synth.v flow/floorplan.tcl \
    flow/floorplan_$(1).tcl flow/outline.tcl $(layout_settings)
	$$(call layout_stage,$(1),floorplan,2_1_floorplan)

build/$(1)/2_2_scan.odb: build/$(1)/2_1_floorplan.odb flow/scan_swap.tcl $(layout_settings)
	$$(call layout_stage,$(1),scan_swap,2_2_scan)

build/$(1)/2_3_pdn.odb: build/$(1)/2_2_scan.odb flow/pdn.tcl flow/pdn_$(1).tcl $(layout_settings)
	$$(call layout_stage,$(1),pdn,2_3_pdn)

build/$(1)/3_1_place_global.odb: build/$(1)/2_3_pdn.odb constraints/$(1).sdc flow/place_global.tcl \
    flow/check_design.tcl $(layout_settings)
	$$(call layout_stage,$(1),place_global,3_1_place_global)

build/$(1)/3_2_place_detail.odb: build/$(1)/3_1_place_global.odb constraints/$(1).sdc flow/place_detail.tcl \
    flow/scan_stitch.tcl $(layout_settings)
	$$(call layout_stage,$(1),place_detail,3_2_place_detail)

build/$(1)/reports/timing_summary.rpt: build/$(1)/3_2_place_detail.odb constraints/$(1).sdc \
    flow/report_timing.tcl $(layout_settings)
	$$(call layout_stage,$(1),report_timing,3_3_report_timing)

floorplan-$(1): build/$(1)/2_3_pdn.odb
place-$(1): build/$(1)/3_2_place_detail.odb
timing-$(1): build/$(1)/reports/timing_summary.rpt
	@cat build/$(1)/reports/timing_summary.rpt build/$(1)/reports/timing_units.rpt

check-floorplan-$(1): build/$(1)/3_2_place_detail.odb
	$(call layout_env,$(1)) FLOW_DEF=$$(or $$(DEF),build/$(1)/3_2_place_detail.def) \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl

picture-$(1): build/$(1)/3_2_place_detail.odb
	$(call layout_env,$(1)) FLOW_DEF=build/$(1)/3_2_place_detail.def FLOW_IMAGE=runs/$(1)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/save_image.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# lane views for the top, one corner a session
build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane.lef &: build/jrx_lane/3_2_place_detail.odb flow/write_views.tcl
	$(call layout_stage,jrx_lane,write_views,3_4_views_SS,FLOW_CORNER=SS)

build/jrx_lane/jrx_lane_FF.lib: build/jrx_lane/3_2_place_detail.odb flow/write_views.tcl
	$(call layout_stage,jrx_lane,write_views,3_4_views_FF,FLOW_CORNER=FF)

views-jrx_lane: build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane_FF.lib

build/gazelle_jrx/2_1_floorplan.odb: build/jrx_lane/jrx_lane.lef build/jrx_lane/jrx_lane_SS.lib

layout-ci: build/jrx_lane/3_1_place_global.odb check-floorplan-jrx_lane
