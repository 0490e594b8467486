# Routes the nets that ECO 2 changed, on M1 to M4 alone, around the released
# wires, which the DEF holds as special wires that the router cannot move

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Global route on M2 to M4. The top layer stays the released one for every
# other net, since their wires are fixed shapes here.
set_routing_layers -signal M2-M4 -clock M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -guide_file $::env(ECO_OUT_DIR)/eco2_route.guide -congestion_iterations 30 -verbose

detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(ECO_OUT_DIR)/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_def $::env(ECO_OUT_DIR)/eco2_routed_held.def
