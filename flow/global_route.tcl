# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Derate met1 to met3, which carry the cell pins and the SRAM pin escapes,
# more than met4. They are set here alone because the placer inflates cells
# by them. At these values the most crowded gcells of the block were at 96%
# of what the detailed router can fill, and it finished without violations
# in under a minute.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
