include tools/checks.mk

CHECK_LEVELS := jrx_lane gazelle_jrx
CHECK_STAGE ?= 6_final
CHECK_SCHEDULE ?= flow/skew_schedule.tcl
CHECK_BUILD := build/checks
CHECKS := flat-timing clocks utilization hold-buffers slvt reset scan latency spares

check_database = $(or $(CHECK_DB_$(1)),build/$(1)/$(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE)).odb)
check_level_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR)
check_flat_env = CHECK_EXPORTS=$(CHECK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
check_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
check_cells := $(CHECK_BUILD)/cells/asap7_cells.v
check_sram := models/fakeregfile_128x64.sv

.PHONY: checks signoff check-exports check-netlists $(addprefix check-,$(CHECKS))

checks: $(addprefix check-,$(CHECKS))

$(check_cells): scripts/cell_models.py
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

# netlist of each level's layout, with or without its parasitics
# A routed layout comes out as DEF, which the flow's extraction turns into parasitics.
# $(call check_export,PARASITICS)
check_export = $(foreach level,$(CHECK_LEVELS),rm -rf $(CHECK_BUILD)/$(level) && mkdir -p $(CHECK_BUILD)/$(level) && \
  $(call check_level_env,$(level)) CHECK_DB=$(call check_database,$(level)) CHECK_OUT=$(CHECK_BUILD)/$(level) \
  CHECK_PARASITICS=$(1) $(call check_layout,scripts/export_layout.tcl,$(CHECK_BUILD)/$(level)/export.log) || \
  { tail -3 $(CHECK_BUILD)/$(level)/export.log; echo "FAIL: no export of $(level)"; exit 1; }; \
  if [ -f $(CHECK_BUILD)/$(level)/$(level).def ]; then \
  $(call extract_run,$(level),$(CHECK_BUILD)/$(level)/$(level).def,$(CHECK_BUILD)/$(level)/$(level).spef,\
  $(CHECK_BUILD)/$(level)/extract.log); fi;)

check-exports:
	@$(call check_export,1)

check-netlists:
	@$(call check_export,0)

# flat timing over both levels, both modes, slow and fast
check-flat-timing: check-exports
	@rm -rf $(CHECK_BUILD)/flat && mkdir -p $(CHECK_BUILD)/flat
	@$(foreach mode,func shift,$(foreach corner,SS FF,$(check_flat_env) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	  CHECK_REPORT=$(CHECK_BUILD)/flat/$(mode)_$(corner).rpt \
	  $(call check_layout,scripts/flat_timing.tcl,$(CHECK_BUILD)/flat/$(mode)_$(corner).log);)) \
	python3 scripts/verdict.py --show "flat timing" $(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(CHECK_BUILD)/flat/$(mode)_$(corner).rpt))

# insertion, skew and scheduled offsets at SS, flat over both levels
check-clocks: check-exports
	@rm -rf $(CHECK_BUILD)/clocks && mkdir -p $(CHECK_BUILD)/clocks
	@$(check_flat_env) CHECK_MODE=func CHECK_CORNER=SS CHECK_OUT=$(CHECK_BUILD)/clocks CHECK_SCHEDULE=$(CHECK_SCHEDULE) \
	  $(call check_layout,scripts/clock_arrivals.tcl,$(CHECK_BUILD)/clocks/arrivals.log) || \
	  { tail -3 $(CHECK_BUILD)/clocks/arrivals.log; echo "FAIL: clock report"; exit 1; }
	@python3 scripts/check_clocks.py --arrivals $(CHECK_BUILD)/clocks/arrivals.tsv \
	  --offsets $(CHECK_BUILD)/clocks/offsets.tsv

# $(call check_each_level,SCRIPT,NAME,TITLE)
check_each_level = rm -rf $(CHECK_BUILD)/$(2) && mkdir -p $(CHECK_BUILD)/$(2) && \
  $(foreach level,$(CHECK_LEVELS),$(call check_level_env,$(level)) CHECK_DB=$(call check_database,$(level)) \
  CHECK_REPORT=$(CHECK_BUILD)/$(2)/$(level).rpt $(call check_layout,scripts/$(1),$(CHECK_BUILD)/$(2)/$(level).log);) \
  python3 scripts/verdict.py --show "$(3)" $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(2)/$(level).rpt)

check-utilization:
	@$(call check_each_level,check_utilization.tcl,utilization,utilization)

check-hold-buffers:
	@$(call check_each_level,check_hold_buffers.tcl,hold_buffers,hold buffer area)

check-slvt:
	@$(call check_each_level,check_slvt.tcl,slvt,SLVT share)

# control outputs after reset, from unknown states, in the RTL and the synthesized netlists
CHECK_SYNTH_jrx_lane ?= build/jrx_lane/1_synth.v
CHECK_SYNTH_gazelle_jrx ?= build/gazelle_jrx/1_synth.v
check_reset_bench := $(check_cells) $(check_sram) scripts/unknown_watch_pkg.sv scripts/reset_state_tb.sv

check-reset: $(check_cells)
	@rm -rf $(CHECK_BUILD)/reset && mkdir -p $(CHECK_BUILD)/reset
	-$(call check_simulate,reset_state_tb,$(CHECK_SYNTH_jrx_lane) $(check_reset_bench),\
	  $(CHECK_BUILD)/reset/lane_netlist.log,,scripts)
	-$(call check_simulate,reset_state_tb,$(CHECK_SYNTH_jrx_lane) $(CHECK_SYNTH_gazelle_jrx) $(check_reset_bench),\
	  $(CHECK_BUILD)/reset/top_netlist.log,TOP_LEVEL,scripts)
	-$(call check_simulate,reset_state_tb,$(call check_rtl,designs/jrx_lane.json) $(check_reset_bench),\
	  $(CHECK_BUILD)/reset/lane_rtl.log,,scripts)
	-$(call check_simulate,reset_state_tb,$(call check_rtl,design.json) $(check_reset_bench),\
	  $(CHECK_BUILD)/reset/top_rtl.log,TOP_LEVEL,scripts)
	@python3 scripts/verdict.py "reset to known outputs" $(foreach run,lane_netlist top_netlist lane_rtl top_rtl,\
	  $(CHECK_BUILD)/reset/$(run).log)

# shift through every chain of the stitched layouts
# the longest chain sets the shift cycles of every pattern, so it may lie at most 10% above the mean
scan_balance := --max-over-mean 10
check-scan: check-netlists $(check_cells)
	@rm -rf $(CHECK_BUILD)/scan && mkdir -p $(CHECK_BUILD)/scan/jrx_lane $(CHECK_BUILD)/scan/gazelle_jrx
	-python3 scripts/scan_chains.py --netlist $(CHECK_BUILD)/jrx_lane/jrx_lane.v --top jrx_lane --chains 2 $(scan_balance) \
	  --table $(CHECK_BUILD)/scan/jrx_lane.json --include $(CHECK_BUILD)/scan/jrx_lane/chains.svh \
	  > $(CHECK_BUILD)/scan/jrx_lane_chains.log
	-python3 scripts/scan_chains.py --netlist $(CHECK_BUILD)/gazelle_jrx/gazelle_jrx.v --top gazelle_jrx --chains 9 $(scan_balance) \
	  --block 'u_lane[0-3]' $(CHECK_BUILD)/scan/jrx_lane.json --table $(CHECK_BUILD)/scan/gazelle_jrx.json \
	  --include $(CHECK_BUILD)/scan/gazelle_jrx/chains.svh > $(CHECK_BUILD)/scan/gazelle_jrx_chains.log
	-$(call check_simulate,scan_shift_tb,$(check_cells) $(check_sram) $(CHECK_BUILD)/jrx_lane/jrx_lane.v \
	  scripts/scan_shift_tb.sv,$(CHECK_BUILD)/scan/jrx_lane.log,SCAN_DUT=jrx_lane,$(CHECK_BUILD)/scan/jrx_lane scripts)
	-$(call check_simulate,scan_shift_tb,$(check_cells) $(check_sram) $(CHECK_BUILD)/jrx_lane/jrx_lane.v \
	  $(CHECK_BUILD)/gazelle_jrx/gazelle_jrx.v scripts/scan_shift_tb.sv,$(CHECK_BUILD)/scan/gazelle_jrx.log,\
	  SCAN_DUT=gazelle_jrx,$(CHECK_BUILD)/scan/gazelle_jrx scripts)
	@python3 scripts/verdict.py --show "scan shift" $(foreach level,$(CHECK_LEVELS),\
	  $(CHECK_BUILD)/scan/$(level)_chains.log $(CHECK_BUILD)/scan/$(level).log)

check-latency:
	@python3 scripts/check_latency.py --logs $(CHECK_BUILD)/latency

# spare cells of each routed layout: present, tied low and unconnected
check_def = $(or $(CHECK_DEF_$(1)),build/$(1)/$(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE)).def)

check-spares:
	@rm -rf $(CHECK_BUILD)/spares && mkdir -p $(CHECK_BUILD)/spares
	-@$(foreach level,$(CHECK_LEVELS),python3 scripts/spare_cells.py --level $(level) --def $(call check_def,$(level)) \
	  --platform $(PLATFORM_DIR) --lef $(KIT_LEFS) $(call eco_spares_used,$(level)) \
	  > $(CHECK_BUILD)/spares/$(level).rpt;)
	@python3 scripts/verdict.py --show "spare cells" $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/spares/$(level).rpt)

# every level to its hand-off views, the sign-off command on each, the checks above, then the skew
# schedule and the worst paths, so that a release's documents take every figure from one run; a metal-only
# release also names the DRC windows that sign-off drew over each patched area
# the top's sign-off reads the lane's Liberty at every corner, which the GDS goals alone do not build
SIGNOFF_LAYOUTS ?= handoff

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	@mkdir -p $(CHECK_BUILD); \
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  signoff run signoff/$$level.toml > $(CHECK_BUILD)/signoff_$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(grep -E '^SIGNOFF ' $(CHECK_BUILD)/signoff_$$level.log | tail -1)"; \
	done; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	$(MAKE) --no-print-directory skew-report || status=1; \
	$(if $(filter eco,$(LAYOUT_FINAL)),for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory eco-drc-windows-$$level || status=1; \
	done;) \
	if [ -s signoff/pending ]; then echo "pending:"; cat signoff/pending; fi; \
	exit $$status

# skew schedule, level figures and worst paths for the hand-off document, from both routed levels
# Hold-buffer figures are wanted even over their limit, so that check's verdict is left to check-hold-buffers.
SKEW_BUILD ?= build/skew
SKEW_FRAGMENT ?= doc/skew_schedule_figures.inc
SKEW_RECORD ?= runs/worst_paths.rst
skew_parasitics = $(or $(SKEW_SPEF_$(1)),build/$(1)/$(1).spef)
skew_fail = { tail -3 $(1); echo "FAIL: skew report: $(2)"; exit 1; }

.PHONY: skew-report

skew-report: CHECK_BUILD = $(SKEW_BUILD)
skew-report:
	@$(call check_export,1)
	@rm -rf $(SKEW_BUILD)/flat $(SKEW_BUILD)/levels $(SKEW_BUILD)/hold_buffers
	@$(foreach mode,func shift,$(foreach corner,SS FF,mkdir -p $(SKEW_BUILD)/flat/$(mode)_$(corner) && \
	  $(check_flat_env) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SCHEDULE=$(CHECK_SCHEDULE) \
	  CHECK_OUT=$(SKEW_BUILD)/flat/$(mode)_$(corner) CHECK_REPORT=$(SKEW_BUILD)/flat/$(mode)_$(corner)/report.txt \
	  $(call check_layout,scripts/skew_offsets.tcl,$(SKEW_BUILD)/flat/$(mode)_$(corner)/log.txt) || \
	  $(call skew_fail,$(SKEW_BUILD)/flat/$(mode)_$(corner)/log.txt,offsets $(mode) $(corner));))
	@$(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,\
	  mkdir -p $(SKEW_BUILD)/levels/$(level)_$(mode)_$(corner) && $(call check_level_env,$(level)) \
	  CHECK_DB=$(call check_database,$(level)) CHECK_SPEF=$(call skew_parasitics,$(level)) CHECK_MODE=$(mode) \
	  CHECK_CORNER=$(corner) CHECK_OUT=$(SKEW_BUILD)/levels/$(level)_$(mode)_$(corner) \
	  CHECK_REPORT=$(SKEW_BUILD)/levels/$(level)_$(mode)_$(corner)/report.txt \
	  $(call check_layout,scripts/level_paths.tcl,$(SKEW_BUILD)/levels/$(level)_$(mode)_$(corner)/log.txt) || \
	  $(call skew_fail,$(SKEW_BUILD)/levels/$(level)_$(mode)_$(corner)/log.txt,$(level) $(mode) $(corner));)))
	@mkdir -p $(SKEW_BUILD)/hold_buffers
	@$(foreach level,$(CHECK_LEVELS),$(call check_level_env,$(level)) CHECK_DB=$(call check_database,$(level)) \
	  CHECK_REPORT=$(SKEW_BUILD)/hold_buffers/$(level).rpt \
	  $(call check_layout,scripts/check_hold_buffers.tcl,$(SKEW_BUILD)/hold_buffers/$(level).log) || true;)
	@python3 scripts/skew_report.py --build $(SKEW_BUILD) --fragment $(SKEW_FRAGMENT) --record $(SKEW_RECORD) \
	  $(foreach level,$(CHECK_LEVELS),--database $(level)=$(call check_database,$(level)))
