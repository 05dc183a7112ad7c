# rdoq4's layer adjustment: the shared one, then M5 as flow/rdoq4_route.mk says.
source [file join [file dirname [info script]] global_route.tcl]
set_global_routing_layer_adjustment M5 0.10
