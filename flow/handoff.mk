.PHONY: $(addprefix views-,$(LAYOUT_LEVELS)) handoff

# abstract and timing models of each level from its routed database, one corner a session
VIEW_CORNERS := SS TT FF

views_from = build/$(1)/6_final.odb build/$(1)/$(1).spef constraints/$(1).sdc flow/write_views.tcl \
  $(call layout_settings,$(1))

# $(call view_rules,LEVEL,CORNER)
define view_rules
$(call stamped,build/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),build/$(1)/$(1).lef),build/$(1)/stamps/6_views_$(2),\
  $(call views_from,$(1)))
build/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),build/$(1)/$(1).lef) &:
	$$(call layout_stage,$(1),write_views,6_views_$(2),FLOW_CORNER=$(2))

endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval views-$(level): $(foreach corner,$(VIEW_CORNERS),build/$(level)/$(level)_$(corner).lib)))

# hand-off of both levels
HANDOFF := build/handoff

# Sign-off extracts every corner afresh with the kit's one set of RC rules, so the routed database's
# own extraction is handed over once for each of its corners.
SPEF_CORNERS := SS TT FF

handoff_views = build/$(1)/$(1).gds build/$(1)/6_final.v build/$(1)/$(1).lef build/$(1)/$(1).spef \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib) build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc

# $(call handoff_copy,LEVEL)
handoff_copy = cp build/$(1)/$(1).gds build/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib) \
    build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc $(HANDOFF)/ && \
  cp build/$(1)/6_final.v $(HANDOFF)/$(1).v && \
  $(foreach corner,$(SPEF_CORNERS),cp build/$(1)/$(1).spef $(HANDOFF)/$(1)_$(corner).spef &&) true

handoff: $(foreach level,$(LAYOUT_LEVELS),$(call handoff_views,$(level))) flow/skew_schedule.tcl \
    scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach level,$(LAYOUT_LEVELS),$(call handoff_copy,$(level));)
	cp flow/skew_schedule.tcl $(HANDOFF)/
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --levels $(LAYOUT_LEVELS) --corners $(VIEW_CORNERS) \
	  --modes func shift
