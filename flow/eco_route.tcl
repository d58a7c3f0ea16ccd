source flow/read_def.tcl
set work $::env(ECO_WORK)
set top_layer $::env(ECO_TOP_LAYER)

# Every held net is special in this layout, so the router sees its wires as fixed metal and routes only the
# branches, the new nets and the nets routed again.
set_routing_layers -signal M1-$top_layer
global_route -allow_congestion -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1

write_def $work/scratch_routed.def
