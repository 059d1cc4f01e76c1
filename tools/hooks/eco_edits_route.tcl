# places and routes the edited cells and nets, then extracts
set routed [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
puts "eco: edits routed, $routed"
