# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Derate met1 to met3, which carry the cell pins and the SRAM pin escapes,
# far more than met4. These values routed a flat block with six SRAMs, and
# they are set here alone because the placer inflates cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
