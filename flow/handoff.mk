# lane views for the top from the routed lane, one corner a session
lane_views_from := build/jrx_lane/6_final.odb build/jrx_lane/jrx_lane.spef constraints/jrx_lane.sdc \
  flow/write_views.tcl $(call layout_settings,jrx_lane)

$(eval $(call stamped,build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane.lef,build/jrx_lane/stamps/6_views_SS,\
  $(lane_views_from)))
build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane.lef &:
	$(call layout_stage,jrx_lane,write_views,6_views_SS,FLOW_CORNER=SS)

$(eval $(call stamped,build/jrx_lane/jrx_lane_TT.lib,build/jrx_lane/stamps/6_views_TT,$(lane_views_from)))
build/jrx_lane/jrx_lane_TT.lib:
	$(call layout_stage,jrx_lane,write_views,6_views_TT,FLOW_CORNER=TT)

$(eval $(call stamped,build/jrx_lane/jrx_lane_FF.lib,build/jrx_lane/stamps/6_views_FF,$(lane_views_from)))
build/jrx_lane/jrx_lane_FF.lib:
	$(call layout_stage,jrx_lane,write_views,6_views_FF,FLOW_CORNER=FF)

views-jrx_lane: build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane_TT.lib build/jrx_lane/jrx_lane_FF.lib

# hand-off views of both levels
HANDOFF := build/handoff
handoff_files := $(foreach level,$(LAYOUT_LEVELS),build/$(level)/$(level).gds build/$(level)/6_final.v \
  build/$(level)/$(level).spef build/$(level)/$(level)_func.sdc build/$(level)/$(level)_shift.sdc) \
  build/jrx_lane/jrx_lane.lef build/jrx_lane/jrx_lane_SS.lib build/jrx_lane/jrx_lane_TT.lib build/jrx_lane/jrx_lane_FF.lib

handoff: $(handoff_files) flow/skew_schedule.tcl
	mkdir -p $(HANDOFF)
	$(foreach level,$(LAYOUT_LEVELS),cp build/$(level)/6_final.v $(HANDOFF)/$(level).v &&) true
	cp $(filter-out %/6_final.v flow/%,$^) flow/skew_schedule.tcl $(HANDOFF)/
	ls $(HANDOFF)
