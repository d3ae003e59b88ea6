# ROUTED REPAIR
# Rounds of setup and hold repair on extracted wires, each rerouted and extracted again; a round that
# makes timing worse is taken back. The setup margin covers the gap to sign-off's extraction, and the
# slew margin the pins that sign-off found over the Liberty limit after the stock repair.
# In the round with shift beside func, a level may give hold repair options of its own
# (ECO_SHIFT_HOLD_ARGS, tools.mk): that round cannot time capture, whose paths can share wires with
# the ends it pads.
set level_args {}
if {"shift" in $::env(ECO_MODES) && [info exists ::env(ECO_SHIFT_HOLD_ARGS)] && $::env(ECO_SHIFT_HOLD_ARGS) ne ""} {
  lappend level_args -hold_args $::env(ECO_SHIFT_HOLD_ARGS)
}
repair_routed_timing -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] {*}$level_args
