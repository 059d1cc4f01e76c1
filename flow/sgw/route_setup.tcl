# estimates from the extraction rules, as when the tree was built
set_wire_rc -clock -layer M5
source $::env(TOOL_HOOKS)/extraction_estimates.tcl
