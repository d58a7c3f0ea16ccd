include tools/sim.mk
-include flow/flow.mk

UNIT_BENCHES := $(patsubst tests/units/%.f,%,$(wildcard tests/units/*.f))

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(call simulate,tests/units/$*.f,$*_tb,$(PLUSARGS))
