# synthesis and equivalence
SYNTH := gatesyn
SYNTH_THREADS ?= 8
EQUIV := eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

SYNTH_LEVELS := jrx_lane gazelle_jrx
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIB := $(CELL_LIB_DIR)/fakeregfile_128x64.lib
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group).lib*)))

synth_design_jrx_lane := designs/jrx_lane.json
synth_design_gazelle_jrx := design.json

synth_units_jrx_lane := rx_capture elastic_fifo gearbox sh_search boundary_shifter rs_syndrome symbol_buffer \
  rs_key_equation rs_chien_forney rs_corrector descrambler lane_status
synth_units_gazelle_jrx := axi_regs cfg_bridge sysref_align deskew_buffer release_ctrl output_pipe

synth_parameters_jrx_lane := $(if $(KES_CELLS),KES_CELLS=$(KES_CELLS))

# the top takes the lane as a black box, timed by the placed lane's view once that exists
synth_boxes_jrx_lane := fakeregfile_128x64
synth_boxes_gazelle_jrx := fakeregfile_128x64 jrx_lane
synth_libs_jrx_lane := $(SRAM_LIB)
synth_libs_gazelle_jrx := $(SRAM_LIB) build/jrx_lane/jrx_lane_SS.lib

synth_clocks_jrx_lane := core_clk rx_clk
synth_clocks_gazelle_jrx := core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
synth_resets_jrx_lane := core_rst_n rx_rst_n
synth_resets_gazelle_jrx := core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3

synth_files = $(if $(wildcard $(synth_design_$(1))),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(synth_design_$(1))))

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/$(1).sdc \
  SYNTH_FILES="$(call synth_files,$(1))" SYNTH_UNITS="$(synth_units_$(1))" \
  SYNTH_PARAMETERS="$(synth_parameters_$(1))" SYNTH_BLACKBOXES="$(synth_boxes_$(1))" \
  SYNTH_MACRO_LIBS="$(synth_libs_$(1))"

EQUIV_NETLIST_jrx_lane ?= build/jrx_lane/1_synth.v
EQUIV_NETLIST_gazelle_jrx ?= build/gazelle_jrx/1_synth.v

.PHONY: $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))

# synthesis reruns when the RTL, constraints, script, libraries, parameters or tool change
SYNTH_VERSION = $(shell $(SYNTH) --version)
synth_stamp_settings = --setting 'synthesis=$(SYNTH_VERSION)' --setting 'threads=$(SYNTH_THREADS)' \
  --setting 'parameters=$(synth_parameters_$(1))' --setting 'units=$(synth_units_$(1))'

define synth_rules
$(call stamped,build/$(1)/1_synth.v,build/$(1)/stamps/1_synth,tools/synth.tcl constraints/$(1).sdc \
  $(synth_design_$(1)) $(call synth_files,$(1)) $(CELL_LIBS) $(synth_libs_$(1)),$(call synth_stamp_settings,$(1)))
build/$(1)/1_synth.v:
	mkdir -p $$(@D)
	$(call synth_env,$(1),$$(@D)) $(SYNTH) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $$(@D)/synth.log

synth-$(1): build/$(1)/1_synth.v

# the checker refuses paths through links and inputs in its own folder
equiv-$(1): $$(EQUIV_NETLIST_$(1)) tools/equiv.yaml tools/equiv_job.py
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(synth_libs_$(1))) $(addprefix -G ,$(synth_parameters_$(1))) $(addprefix --blackbox ,$(synth_boxes_$(1))) \
	  --remove-port scan_out --findings build/$(1)/equiv/in/ref.found -o build/$(1)/equiv/in/ref.v \
	  $(call synth_files,$(1)) > build/$(1)/equiv/ref.log 2>&1 || { cat build/$(1)/equiv/ref.log; exit 1; }
	cp -r build/$(1)/synth_hints build/$(1)/equiv/in/stages
	python3 tools/equiv_job.py --top $(1) --netlist $$< --folder build/$(1)/equiv --template tools/equiv.yaml \
	  --clocks $(synth_clocks_$(1)) --resets $(synth_resets_$(1)) --libs $(realpath $(CELL_LIBS) $(synth_libs_$(1))) --drop scan_out \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --clock-gates as_enables
	cd $$$$(realpath build/$(1)/equiv) && $(EQUIV) --config job.yaml > equiv.out 2>&1; \
	  status=$$$$?; grep -E 'Verdict|error' equiv.out | tail -5; exit $$$$status
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))
