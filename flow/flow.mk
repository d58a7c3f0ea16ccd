include tools/pnr.mk
include flow/base.mk

LAYOUT_LEVELS := jrx_lane gazelle_jrx
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VIEWER ?= openroad
LAYOUT_CHECKS ?= fail

# The final layouts are built from the RTL through every stage. LAYOUT_FINAL = eco instead patches a change by metal
# alone into a base layout that flow/base.mk rebuilds.
LAYOUT_FINAL ?= flow
ECO_HOLDS := scan_en=0 test_mode=0
$(foreach level,$(LAYOUT_LEVELS),$(eval ECO_BASE_$(level) ?= $(BASE_TREE)/build/$(level)/6_final.def))
# the spares that a patch connects, for the spare check and the hand-off's table
eco_spares_used = $(if $(filter eco,$(LAYOUT_FINAL)),--used build/$(1)/eco/patch.json)
ECO_IGNORE := 'output:scan_out*' 'macro:*/scan_in*'
eco_macro_libs_jrx_lane := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
eco_macro_libs_gazelle_jrx := $(eco_macro_libs_jrx_lane) $(BASE_TREE)/build/jrx_lane/jrx_lane_SS.lib

layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=constraints/$(1).sdc FLOW_CHECKS=$(LAYOUT_CHECKS)

# $(call layout_stage,LEVEL,SCRIPT,STAGE[,MORE_ENV])
layout_stage = mkdir -p build/$(1)/logs && \
  $(call layout_env,$(1)) $(4) $(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(3).log)

layout_settings = flow/setup.tcl flow/kit.tcl flow/parasitics.tcl flow/$(1).tcl $(PNR_HOOK_FILES) $(level_views_$(1))
clock_settings = $(layout_settings) flow/clock_tree.tcl flow/skew_schedule.tcl flow/apply_skew.tcl flow/report_stage.tcl

# the top reads the lane's abstract, its timing at every corner and its measured clock insertion
level_views_gazelle_jrx := build/jrx_lane/jrx_lane.lef $(foreach corner,SS TT FF,build/jrx_lane/jrx_lane_$(corner).lib) \
  build/jrx_lane/jrx_lane_insertion.tcl

# timing repair after the tree sees both corners at once
REPAIR_CORNERS := SS FF

# Parasitics are extracted by OpenROAD from the written DEF, as sign-off extracts them. With the same rules, the
# router's own extraction gave the lane's nets 9% more capacitance than sign-off's and the top's 7%, and its slacks
# came out up to 26 ps apart.
EXTRACTOR ?= openroad -no_splash -no_init -threads 1 -exit
EXTRACTOR_VERSION = $(shell openroad -version)

# $(call extract_run,LEVEL,DEF,SPEF,LOG)
extract_run = FLOW_LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(2) FLOW_SPEF=$(3) $(EXTRACTOR) flow/extract.tcl \
  > $(4) 2>&1 || { tail -20 $(4); exit 1; }
extract_settings = $(layout_stamp_settings) --setting 'extractor=$(EXTRACTOR) $(EXTRACTOR_VERSION)'

layout_stamp_settings = --setting 'router=$(PNR_VERSION)' --setting 'threads=$(PNR_THREADS)' \
  --setting 'platform=$(PLATFORM_DIR)' --setting 'checks=$(LAYOUT_CHECKS)' --setting 'corners=$(REPAIR_CORNERS)'

# GDS merge
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
macro_lefs_jrx_lane := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
macro_lefs_gazelle_jrx := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/jrx_lane/jrx_lane.lef
macro_gds_gazelle_jrx := build/jrx_lane/jrx_lane.gds
# the kit's register file has no layout, only its abstract
GDS_MERGE = klayout -zz -r flow/merge_gds.py -rd layer_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd allow_empty=fakeregfile_128x64

# $(call gds_merge,LEVEL,DEF,GDS,MACRO_GDS,LOG)
gds_merge = mkdir -p build/$(1)/logs && \
  $(GDS_MERGE) -rd def_file=$(2) -rd top_name=$(1) -rd out_file=$(3) \
  -rd "lefs=$(KIT_LEFS) $(macro_lefs_$(1))" -rd "gds_files=$(KIT_GDS) $(4)" \
  > $(5) 2>&1 || { tail -20 $(5); exit 1; }

.DEFAULT_GOAL := handoff

.PHONY: layout-ci views-jrx_lane handoff readme-picture $(foreach level,$(LAYOUT_LEVELS),place-$(level) floorplan-$(level) \
  timing-$(level) check-floorplan-$(level) picture-$(level) route-$(level) routed-picture-$(level) tree-report-$(level))

# clock tree cells, wire, slew and power at TT, with the activity of the level's last sign-off run
TREE_STAGE ?= 5_1_grt
# the tree stage on placement wires, global routing on its routes, the final stage on its extracted parasitics
tree_parasitics = $(if $(filter 4_1_cts,$(TREE_STAGE)),placement,$(if $(filter 5_1_grt,$(TREE_STAGE)),global_routing,extracted))

define layout_rules
$(call stamped,build/$(1)/2_1_floorplan.odb,build/$(1)/stamps/2_1_floorplan,build/$(1)/1_synth.v flow/floorplan.tcl \
  flow/floorplan_$(1).tcl flow/outline.tcl $(call layout_settings,$(1)))
build/$(1)/2_1_floorplan.odb:
	$$(call layout_stage,$(1),floorplan,2_1_floorplan)

$(call stamped,build/$(1)/2_2_scan.odb,build/$(1)/stamps/2_2_scan,build/$(1)/2_1_floorplan.odb flow/scan_swap.tcl \
  $(call layout_settings,$(1)))
build/$(1)/2_2_scan.odb:
	$$(call layout_stage,$(1),scan_swap,2_2_scan)

$(call stamped,build/$(1)/2_3_pdn.odb,build/$(1)/stamps/2_3_pdn,build/$(1)/2_2_scan.odb flow/pdn.tcl flow/pdn_$(1).tcl \
  $(call layout_settings,$(1)))
build/$(1)/2_3_pdn.odb:
	$$(call layout_stage,$(1),pdn,2_3_pdn)

$(call stamped,build/$(1)/3_1_place_global.odb,build/$(1)/stamps/3_1_place_global,build/$(1)/2_3_pdn.odb \
  constraints/$(1).sdc flow/place_global.tcl flow/spare_cells.tcl flow/check_design.tcl $(call layout_settings,$(1)))
build/$(1)/3_1_place_global.odb:
	$$(call layout_stage,$(1),place_global,3_1_place_global)

$(call stamped,build/$(1)/3_2_place_detail.odb,build/$(1)/stamps/3_2_place_detail,build/$(1)/3_1_place_global.odb \
  constraints/$(1).sdc flow/place_detail.tcl flow/scan_stitch.tcl $(call layout_settings,$(1)))
build/$(1)/3_2_place_detail.odb:
	$$(call layout_stage,$(1),place_detail,3_2_place_detail)

$(call stamped,build/$(1)/reports/timing_summary.rpt,build/$(1)/stamps/3_3_report_timing,build/$(1)/3_2_place_detail.odb \
  constraints/$(1).sdc flow/report_timing.tcl $(call layout_settings,$(1)))
build/$(1)/reports/timing_summary.rpt:
	$$(call layout_stage,$(1),report_timing,3_3_report_timing)

floorplan-$(1): build/$(1)/2_3_pdn.odb
place-$(1): build/$(1)/3_2_place_detail.odb
timing-$(1): build/$(1)/reports/timing_summary.rpt
	@cat build/$(1)/reports/timing_summary.rpt build/$(1)/reports/timing_units.rpt

check-floorplan-$(1): build/$(1)/3_2_place_detail.odb
	$(call layout_env,$(1)) FLOW_DEF=$$(or $$(DEF),build/$(1)/3_2_place_detail.def) \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl

picture-$(1): build/$(1)/3_2_place_detail.odb
	$(call layout_env,$(1)) FLOW_DEF=build/$(1)/3_2_place_detail.def FLOW_IMAGE=runs/$(1)_placed.png FLOW_IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/save_image.tcl

$(call stamped,build/$(1)/4_1_cts.odb,build/$(1)/stamps/4_1_cts,build/$(1)/3_2_place_detail.odb constraints/$(1).sdc \
  $(call clock_settings,$(1)))
build/$(1)/4_1_cts.odb:
	$$(call layout_stage,$(1),clock_tree,4_1_cts,FLOW_CORNERS="$(REPAIR_CORNERS)")

$(call stamped,build/$(1)/5_1_grt.odb,build/$(1)/stamps/5_1_grt,build/$(1)/4_1_cts.odb constraints/$(1).sdc \
  flow/route_global.tcl $(call clock_settings,$(1)))
build/$(1)/5_1_grt.odb:
	$$(call layout_stage,$(1),route_global,5_1_grt,FLOW_CORNERS="$(REPAIR_CORNERS)")

$(call stamped,build/$(1)/5_2_route.odb,build/$(1)/stamps/5_2_route,build/$(1)/5_1_grt.odb constraints/$(1).sdc \
  flow/route_detail.tcl $(call layout_settings,$(1)))
build/$(1)/5_2_route.odb:
	$$(call layout_stage,$(1),route_detail,5_2_route)

$(call stamped,build/$(1)/5_3_offsets.odb,build/$(1)/stamps/5_3_offsets,build/$(1)/5_2_route.odb constraints/$(1).sdc \
  flow/write_def.tcl flow/read_def.tcl flow/extract.tcl flow/offset_eco.tcl $(call clock_settings,$(1)),$$(extract_settings))
build/$(1)/5_3_offsets.odb:
	$$(call layout_stage,$(1),write_def,5_3_def,FLOW_DB=build/$(1)/5_2_route.odb FLOW_DEF=build/$(1)/5_2_route.def)
	$$(call extract_run,$(1),build/$(1)/5_2_route.def,build/$(1)/5_2_route.spef,build/$(1)/logs/5_3_extract.log)
	$$(call layout_stage,$(1),offset_eco,5_3_offsets)

# power recovery on the routed wires
$(call stamped,build/$(1)/5_4_power.odb,build/$(1)/stamps/5_4_power,build/$(1)/5_3_offsets.odb constraints/$(1).sdc \
  flow/power_recovery.tcl $(call clock_settings,$(1)))
build/$(1)/5_4_power.odb:
	$$(call layout_stage,$(1),power_recovery,5_4_power,FLOW_CORNERS="$(REPAIR_CORNERS)")

ifeq ($(LAYOUT_FINAL),flow)
$(call stamped,build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/$(1).spef,\
  build/$(1)/stamps/6_final,build/$(1)/5_4_power.odb constraints/$(1).sdc flow/final.tcl flow/read_def.tcl \
  flow/extract.tcl flow/final_report.tcl $(call clock_settings,$(1)),$$(extract_settings))
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/$(1).spef &:
	$$(call layout_stage,$(1),final,6_final,FLOW_CORNERS="$(REPAIR_CORNERS)")
	$$(call extract_run,$(1),build/$(1)/6_final.def,build/$(1)/$(1).spef,build/$(1)/logs/6_extract.log)
	$$(call layout_stage,$(1),final_report,6_report,FLOW_CORNERS="$(REPAIR_CORNERS)")
else
# the change of the RTL, found against the base's netlist and made of moved pins and spare cells
$(call stamped,build/$(1)/eco/patch.tcl build/$(1)/eco/patch.json,build/$(1)/stamps/6_patch,$(base_outputs_$(1)) \
  build/$(1)/1_synth.v scripts/eco_patch.py scripts/gate_netlist.py,--setting 'holds=$(ECO_HOLDS)')
build/$(1)/eco/patch.tcl build/$(1)/eco/patch.json &:
	mkdir -p build/$(1)/eco
	python3 scripts/eco_patch.py --top $(1) --base $(BASE_TREE)/build/$(1)/6_final.v --new build/$(1)/1_synth.v \
	  --def $(BASE_TREE)/build/$(1)/6_final.def --platform $(PLATFORM_DIR) $$(addprefix --macro-lib ,$(eco_macro_libs_$(1))) \
	  $(addprefix --hold ,$(ECO_HOLDS)) $(addprefix --ignore ,$(ECO_IGNORE)) \
	  --patch build/$(1)/eco/patch.tcl --record build/$(1)/eco/patch.json > build/$(1)/eco/patch.log 2>&1 || \
	  { tail -20 build/$(1)/eco/patch.log; exit 1; }

$(call stamped,build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/$(1).spef,\
  build/$(1)/stamps/6_final,build/$(1)/7_eco.odb build/$(1)/7_eco.def build/$(1)/7_eco.v build/$(1)/eco/patch.tcl \
  constraints/$(1).sdc flow/read_def.tcl flow/extract.tcl flow/final_report.tcl flow/eco_paths.tcl \
  $(call clock_settings,$(1)),$$(extract_settings))
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/$(1).spef &:
	cp build/$(1)/7_eco.odb build/$(1)/6_final.odb
	cp build/$(1)/7_eco.def build/$(1)/6_final.def
	cp build/$(1)/7_eco.v build/$(1)/6_final.v
	$$(call extract_run,$(1),build/$(1)/6_final.def,build/$(1)/$(1).spef,build/$(1)/logs/6_extract.log)
	$$(call layout_stage,$(1),final_report,6_report,FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_PATCH=build/$(1)/eco/patch.tcl)
endif

$(call stamped,build/$(1)/$(1).gds,build/$(1)/stamps/6_gds,build/$(1)/6_final.def flow/merge_gds.py \
  $(KIT_LEFS) $(KIT_GDS) $(macro_lefs_$(1)) $(macro_gds_$(1)))
build/$(1)/$(1).gds:
	$$(call gds_merge,$(1),build/$(1)/6_final.def,$$@,$(macro_gds_$(1)),build/$(1)/logs/6_gds.log)

$(call stamped,build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc,build/$(1)/stamps/6_sdc,build/$(1)/6_final.odb \
  build/$(1)/$(1).spef constraints/$(1).sdc flow/write_sdc.tcl $(call layout_settings,$(1)))
build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc &:
	$$(call layout_stage,$(1),write_sdc,6_sdc_func,SIGNOFF_MODE=func FLOW_SDC_OUT=build/$(1)/$(1)_func.sdc)
	$$(call layout_stage,$(1),write_sdc,6_sdc_shift,SIGNOFF_MODE=shift FLOW_SDC_OUT=build/$(1)/$(1)_shift.sdc)

route-$(1): build/$(1)/$(1).gds

routed-picture-$(1): build/$(1)/6_final.def
	$(call layout_env,$(1)) FLOW_DEF=build/$(1)/6_final.def FLOW_IMAGE=runs/$(1)_routed.png FLOW_IMAGE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/save_image.tcl

tree-report-$(1): build/$(1)/$$(TREE_STAGE).odb
	$(call layout_env,$(1)) FLOW_CORNERS="SS TT FF" TREE_DB=$$< TREE_PARASITICS=$$(tree_parasitics) TREE_SPEF=build/$(1)/$(1).spef \
	  TREE_ACTIVITY=$$(or $$(TREE_ACTIVITY),build/signoff/$(1)/activity/activity.tcl) \
	  TREE_REPORT=build/$(1)/reports/tree_$$(TREE_STAGE).rpt \
	  $(call pnr_run,scripts/clock_tree_report.tcl,build/$(1)/logs/tree_$$(TREE_STAGE).log)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# small picture of the routed top for the README
# The supply nets are hidden, since the M8 and M9 straps would cover the lanes, the channels and the SRAMs.
readme-picture: build/gazelle_jrx/6_final.def
	$(call layout_env,gazelle_jrx) FLOW_DEF=build/gazelle_jrx/6_final.def FLOW_IMAGE=runs/gazelle_jrx_small.png \
	  FLOW_IMAGE_WIDTH=320 FLOW_IMAGE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/save_image.tcl

# a level's patched region with the touched nets highlighted, which needs the viewer's selection
.PHONY: $(addprefix eco-picture-,$(LAYOUT_LEVELS))
$(addprefix eco-picture-,$(LAYOUT_LEVELS)): eco-picture-%: build/%/6_final.def
	$(call layout_env,$*) FLOW_DEF=build/$*/6_final.def FLOW_ECO_NETS="$$(cut -f1 build/$*/eco/touched.tsv)" \
	  FLOW_IMAGE=runs/$*_eco.png FLOW_IMAGE_WIDTH=800 FLOW_IMAGE_MARGIN=2 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -gui -no_init -no_splash flow/save_eco_image.tcl

layout-ci: build/jrx_lane/3_1_place_global.odb check-floorplan-jrx_lane

include flow/handoff.mk
include flow/eco.mk
