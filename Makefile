# Stages rerun when the content of what they read changes, not its date: each depends on a stamp that
# scripts/stamp.py rewrites only when a digest of its inputs or settings differs.
.PHONY: FORCE
FORCE:

STAMP := python3 scripts/stamp.py

# $(call stamped,TARGETS,STAMP,INPUTS[,SETTINGS])
define stamped
$(1): $(2) | $(3)
$(2): FORCE | $(3)
	@$$(STAMP) --output $$@ $$(or $(4),$$(layout_stamp_settings)) $(3)
endef

include tools/sim.mk
-include flow/flow.mk
-include tools/synth.mk
-include tools/mutants.mk
-include scripts/checks.mk

UNIT_BENCHES := $(patsubst tests/units/%.f,%,$(wildcard tests/units/*.f))

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(call simulate,tests/units/$*.f,$*_tb,$(PLUSARGS))

BENCH_RUNS := workload fullrate reset_core reset_cfg reset_rx drift errors bitrev missing axi skew

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	$(call simulate,tb/gazelle_jrx.f,gazelle_jrx_tb,+test=$* $(PLUSARGS))

.PHONY: ci

ci:
	python3 tests/ci.py

# supply bumps for the top's sign-off, from the routed top's straps
.PHONY: power-sources

power-sources: build/gazelle_jrx/6_final.def
	python3 scripts/power_sources.py --def $< \
	  --output signoff/gazelle_jrx_power.toml

# drop map of the top from the ir folder of a sign-off run
DROP_RUN ?= build/signoff/gazelle_jrx
DROP_MAP ?= runs/gazelle_jrx_drop.png
.PHONY: drop-map

drop-map: build/gazelle_jrx/6_final.def
	python3 scripts/drop_map.py --ir $(DROP_RUN)/ir --def $< --sources signoff/gazelle_jrx_power.toml \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/jrx_lane/jrx_lane.lef --output $(DROP_MAP)

# the top's scan chains over its floorplan, from the chain tables of the last scan check
SCAN_TABLES ?= build/checks/scan
.PHONY: scan-picture

scan-picture: build/gazelle_jrx/6_final.def build/jrx_lane/6_final.def
	$(or $(PYTHON_EXE),python3) scripts/scan_picture.py --top-def build/gazelle_jrx/6_final.def \
	  --lane-def build/jrx_lane/6_final.def --top-table $(SCAN_TABLES)/gazelle_jrx.json \
	  --lane-table $(SCAN_TABLES)/jrx_lane.json --output runs/gazelle_jrx_scan.png
