.PHONY: $(foreach level,$(LAYOUT_LEVELS),eco-$(level) eco-gds-$(level) eco-drc-windows-$(level))

# metal-only ECO of a routed level
# The patch and the base layout of each level can be named on make's command line, for example
# ECO_PATCH_jrx_lane=eco/lane.tcl. New wire stays on M1 to ECO_TOP_LAYER, and every layer above it is held.
# Dead wire behind a lost pin is removed, but where it reaches a held layer it is kept as a dangling stub on the
# net, so that those masks stay as they were. ECO_KEEP_STUBS=0 removes it on every layer.
ECO_TOP_LAYER ?= M3
ECO_KEEP_STUBS ?= 1
$(foreach level,$(LAYOUT_LEVELS),$(eval ECO_PATCH_$(level) ?= build/$(level)/eco/patch.tcl))
$(foreach level,$(LAYOUT_LEVELS),$(eval ECO_BASE_$(level) ?= build/$(level)/6_final.def))

# the top holds the lanes' own ECO
eco_macro_gds_gazelle_jrx := build/jrx_lane/7_eco.gds

eco_lefs = $(KIT_LEFS) $(macro_lefs_$(1))
eco_env = ECO_WORK=build/$(1)/eco ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_KEEP_STUBS=$(ECO_KEEP_STUBS) \
  ECO_LEFS="$(call eco_lefs,$(1))"
eco_scripts = flow/eco.tcl flow/eco_route.tcl flow/eco_write.tcl flow/read_def.tcl flow/kit.tcl flow/$(1).tcl \
  scripts/eco_def.py

# $(call eco_python,LEVEL,COMMAND ARGUMENTS,LOG)
eco_python = python3 scripts/eco_def.py $(2) > $(3) 2>&1 || { cat $(3); rm -f build/$(1)/7_eco.*; exit 1; }

define eco_rules
$(call stamped,build/$(1)/7_eco.odb build/$(1)/7_eco.def build/$(1)/7_eco.v,build/$(1)/stamps/7_eco,\
  $(ECO_BASE_$(1)) $(ECO_PATCH_$(1)) $(call eco_scripts,$(1)) $(call eco_lefs,$(1)),\
  $$(layout_stamp_settings) --setting 'eco_top_layer=$(ECO_TOP_LAYER)' --setting 'eco_keep_stubs=$(ECO_KEEP_STUBS)')
build/$(1)/7_eco.odb build/$(1)/7_eco.def build/$(1)/7_eco.v &:
	rm -rf build/$(1)/eco/scratch* build/$(1)/eco/drc_*.rpt build/$(1)/eco/route_drc.rpt
	mkdir -p build/$(1)/eco build/$(1)/reports
	date +%s > build/$(1)/eco/started
	$$(call layout_stage,$(1),eco,7_eco_patch,$(call eco_env,$(1)) FLOW_DEF=$(ECO_BASE_$(1)) \
	  ECO_PATCH=$(ECO_PATCH_$(1)))
	$$(call layout_stage,$(1),eco_route,7_eco_route,$(call eco_env,$(1)) FLOW_DEF=build/$(1)/eco/scratch.def)
	$$(call eco_python,$(1),splice --patched build/$(1)/eco/patched.def --routed build/$(1)/eco/scratch_routed.def \
	  --plan build/$(1)/eco/plan.json --lef $(call eco_lefs,$(1)) --output build/$(1)/eco/spliced.def \
	  --boxes build/$(1)/eco/boxes.txt,build/$(1)/logs/7_eco_splice.log)
	$$(call layout_stage,$(1),eco_write,7_eco_write,$(call eco_env,$(1)) FLOW_DEF=build/$(1)/eco/spliced.def)
	$$(call eco_python,$(1),check --base $(ECO_BASE_$(1)) --eco build/$(1)/7_eco.def --plan build/$(1)/eco/plan.json \
	  --drc build/$(1)/eco/route_drc.rpt --boxes build/$(1)/eco/boxes.txt --lef $(call eco_lefs,$(1)) \
	  --started build/$(1)/eco/started --report build/$(1)/reports/eco.rpt,build/$(1)/logs/7_eco_check.log)
	@cat build/$(1)/reports/eco.rpt

$(call stamped,build/$(1)/7_eco.gds,build/$(1)/stamps/7_eco_gds,build/$(1)/7_eco.def flow/merge_gds.py \
  $(KIT_LEFS) $(KIT_GDS) $(macro_lefs_$(1)) $(eco_macro_gds_$(1)))
build/$(1)/7_eco.gds:
	$$(call gds_merge,$(1),build/$(1)/7_eco.def,$$@,$(eco_macro_gds_$(1)),build/$(1)/logs/7_eco_gds.log)

eco-$(1): build/$(1)/7_eco.def
eco-gds-$(1): build/$(1)/7_eco.gds

# the patch's changed areas against the windows that the level's last sign-off run drew for DRC
eco-drc-windows-$(1):
	$$(or $$(PYTHON_EXE),python3) scripts/drc_windows.py --drc $$(or $$(ECO_SIGNOFF_$(1)),build/signoff/$(1))/drc \
	  --boxes build/$(1)/eco/boxes.txt --report build/$(1)/reports/eco_drc_windows.rpt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_rules,$(level))))
