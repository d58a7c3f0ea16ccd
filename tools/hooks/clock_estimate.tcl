# wire estimates from the extraction rules, which come nearer the extracted clock arrivals
set_extraction_rules_file $::platform/rcx_patterns.rules
estimate_parasitics -placement
