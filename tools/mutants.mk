# equivalence of surviving mutants
MUTANT_DIR ?= build/mutants
MUTANT_EDITS ?= tools/mutants
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 1800

# mutants that the checker proves, run by mutant-proofs
MUTANT_PROOFS := top19 top0

# name, edited RTL file, module compared, and the RAMs as boxes or as their simulation model
MUTANTS := top6:elastic_fifo:jrx_lane:box top19:symbol_buffer:symbol_buffer:model top0:sh_search:jrx_lane:box \
  lane91:rs_syndrome:jrx_lane:box lane103:descrambler:jrx_lane:box
MUTANT_NAMES := $(foreach entry,$(MUTANTS),$(firstword $(subst :, ,$(entry))))

mutant_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(MUTANTS))))
mutant_file = rtl/$(call mutant_field,$(1),2).sv
mutant_top = $(call mutant_field,$(1),3)

mutant_clocks_jrx_lane := $(synth_clocks_jrx_lane)
mutant_resets_jrx_lane := $(synth_resets_jrx_lane)
mutant_drop_jrx_lane := scan_out
mutant_clocks_symbol_buffer := clk
mutant_resets_symbol_buffer := rst_n

mutant_boxed = $(filter box,$(call mutant_field,$(1),4))
mutant_sources = $(call synth_files,jrx_lane) $(if $(mutant_boxed),,models/fakeregfile_128x64.sv)
mutant_libs = $(CELL_LIBS) $(if $(mutant_boxed),$(SRAM_LIB))
mutant_options = --top $(call mutant_top,$(1)) $(addprefix --lib ,$(call mutant_libs,$(1))) \
  $(if $(mutant_boxed),--blackbox fakeregfile_128x64)

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# the model RAMs hold 8,192 bits each, over the default memory limit
define mutant_rules
mutant-proof-$(1): $(MUTANT_EDITS)/$(1).sed $(call mutant_sources,$(1)) tools/equiv.yaml tools/equiv_job.py
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/rtl $(MUTANT_DIR)/$(1)/equiv/in
	cp $(call mutant_sources,$(1)) $(MUTANT_DIR)/$(1)/rtl/
	sed -i -f $(MUTANT_EDITS)/$(1).sed $(MUTANT_DIR)/$(1)/rtl/$(notdir $(call mutant_file,$(1)))
	! diff $(call mutant_file,$(1)) $(MUTANT_DIR)/$(1)/rtl/$(notdir $(call mutant_file,$(1)))

	$(SYNTH) $(call mutant_options,$(1)) --threads $(MUTANT_THREADS) --registers keep --same-polarity --mem-max-bits 8192 \
	  --stages $(MUTANT_DIR)/$(1)/stages -o $(MUTANT_DIR)/$(1)/net.v \
	  $(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(notdir $(call mutant_sources,$(1)))) \
	  > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }

	$(SYNTH) ref $(call mutant_options,$(1)) $(addprefix --remove-port ,$(mutant_drop_$(call mutant_top,$(1)))) \
	  --findings $(MUTANT_DIR)/$(1)/equiv/in/ref.found -o $(MUTANT_DIR)/$(1)/equiv/in/ref.v $(call mutant_sources,$(1)) \
	  > $(MUTANT_DIR)/$(1)/equiv/ref.log 2>&1 || { cat $(MUTANT_DIR)/$(1)/equiv/ref.log; exit 1; }
	cp -r $(MUTANT_DIR)/$(1)/stages $(MUTANT_DIR)/$(1)/equiv/in/stages
	python3 tools/equiv_job.py --top $(call mutant_top,$(1)) --netlist $(MUTANT_DIR)/$(1)/net.v --folder $(MUTANT_DIR)/$(1)/equiv \
	  --template tools/equiv.yaml --clocks $(mutant_clocks_$(call mutant_top,$(1))) --resets $(mutant_resets_$(call mutant_top,$(1))) \
	  --libs $(realpath $(call mutant_libs,$(1))) $(addprefix --drop ,$(mutant_drop_$(call mutant_top,$(1)))) \
	  --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL_S)
	cd $$$$(realpath $(MUTANT_DIR)/$(1)/equiv) && $(EQUIV) --config job.yaml > equiv.out 2>&1; \
	  status=$$$$?; grep -E 'Verdict|error' equiv.out | tail -5; exit $$$$status
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_rules,$(name))))
