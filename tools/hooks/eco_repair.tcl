# repair on extracted wires, with routing and extraction after each round. Slew and load repair is left out, since
# the router's own also sharpens the edges of nets over the partitions against crosstalk, which no limit asks for
# (about 6,900 buffers at the top). Ends that meet the margin get nothing.
repair_routed_timing -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)]
