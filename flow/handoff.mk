.PHONY: $(addprefix views-,$(LAYOUT_LEVELS)) handoff check-handoff

# abstract and timing models of each level from its routed database, one corner a session, and at SS the mean
# insertion of each clock
VIEW_CORNERS := SS TT FF

views_from = build/$(1)/6_final.odb build/$(1)/$(1).spef constraints/$(1).sdc flow/write_views.tcl \
  $(call layout_settings,$(1))

# $(call view_rules,LEVEL,CORNER)
define view_rules
$(call stamped,build/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),build/$(1)/$(1).lef build/$(1)/$(1)_insertion.tcl),\
  build/$(1)/stamps/6_views_$(2),$(call views_from,$(1)))
build/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),build/$(1)/$(1).lef build/$(1)/$(1)_insertion.tcl) &:
	$$(call layout_stage,$(1),write_views,6_views_$(2),FLOW_CORNER=$(2))

endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval views-$(level): $(foreach corner,$(VIEW_CORNERS),build/$(level)/$(level)_$(corner).lib)))

# hand-off of both levels
HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
handoff_checkers := scripts/handoff_wrapper.py scripts/check_handoff.tcl scripts/check_handoff_gds.py scripts/check_logs.py \
  $(PNR_EXPECTED_WARNINGS)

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

# spare-cell table of each level, written from its final DEF only where every spare passes its check
handoff_views += build/$(1)/$(1)_spares.csv
handoff_copy += && cp build/$(1)/$(1)_spares.csv $(HANDOFF)/

$(foreach level,$(LAYOUT_LEVELS),$(eval build/$(level)/$(level)_spares.csv: build/$(level)/6_final.def \
  scripts/spare_cells.py flow/$(level).tcl $(if $(filter eco,$(LAYOUT_FINAL)),build/$(level)/eco/patch.json) ; \
  python3 scripts/spare_cells.py --level $(level) --def $$< --platform $(PLATFORM_DIR) --lef $(KIT_LEFS) \
  $(call eco_spares_used,$(level)) --table $$@ > build/$(level)/logs/spare_table.log \
  || { cat build/$(level)/logs/spare_table.log; exit 1; }))

handoff: $(foreach level,$(LAYOUT_LEVELS),$(call handoff_views,$(level))) flow/skew_schedule.tcl \
    scripts/handoff_manifest.py $(handoff_checkers)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach level,$(LAYOUT_LEVELS),$(call handoff_copy,$(level));)
	cp flow/skew_schedule.tcl $(HANDOFF)/
	$(MAKE) --no-print-directory check-handoff
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --levels $(LAYOUT_LEVELS) --corners $(VIEW_CORNERS) \
	  --modes func shift

# Every view is read back once: each abstract with its timing models at every corner under a wrapper that holds
# one instance, each netlist with its parasitics and the constraints of a mode at one corner a session, on the
# views below it, and each GDS against its abstract.
handoff_blocks_gazelle_jrx := jrx_lane
handoff_sessions := views $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
handoff_reports := $(foreach level,$(LAYOUT_LEVELS),$(foreach session,$(handoff_sessions) gds,$(HANDOFF_CHECK)/$(level)_$(session).rpt))
handoff_logs := $(foreach level,$(LAYOUT_LEVELS),$(foreach session,$(handoff_sessions),$(HANDOFF_CHECK)/$(level)_$(session).log))

# $(call handoff_read,LEVEL,SESSION[,MODE,CORNER])
handoff_read = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_FOLDER=$(HANDOFF) HANDOFF_LEVEL=$(1) \
  HANDOFF_PART=$(if $(3),netlist,views) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(1)_wrapper.v HANDOFF_BLOCKS="$(handoff_blocks_$(1))" \
  CHECK_REPORT=$(HANDOFF_CHECK)/$(1)_$(2).rpt $(call pnr_run,scripts/check_handoff.tcl,$(HANDOFF_CHECK)/$(1)_$(2).log)

check-handoff:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@-$(foreach level,$(LAYOUT_LEVELS),python3 scripts/handoff_wrapper.py --netlist $(HANDOFF)/$(level).v --top $(level) \
	  --output $(HANDOFF_CHECK)/$(level)_wrapper.v;)
	@-$(foreach level,$(LAYOUT_LEVELS),($(call handoff_read,$(level),views));)
	@-$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
	  ($(call handoff_read,$(level),$(mode)_$(corner),$(mode),$(corner)));)))
	@-$(foreach level,$(LAYOUT_LEVELS),klayout -zz -r scripts/check_handoff_gds.py -rd gds=$(HANDOFF)/$(level).gds \
	  -rd lef=$(HANDOFF)/$(level).lef -rd top_name=$(level) -rd allow_empty=fakeregfile_128x64 \
	  -rd report=$(HANDOFF_CHECK)/$(level)_gds.rpt > $(HANDOFF_CHECK)/$(level)_gds.log 2>&1;)
	@python3 scripts/verdict.py --show "hand-off read-back" $(handoff_reports); status=$$?; \
	python3 scripts/check_logs.py --expected $(PNR_EXPECTED_WARNINGS) "hand-off read-back logs" $(handoff_logs) \
	  || status=1; \
	exit $$status
