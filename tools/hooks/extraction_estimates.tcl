# the placer's and repairs' wire estimates follow the extraction rules rather than the layer values alone
set_extraction_rules_file $::env(RCX_RULES)
