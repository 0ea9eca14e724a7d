# estimates of wire resistance and capacitance that follow the slow corner's extraction rules
set_extraction_rules_file [dict get $::env(EXTRACTION_RULES) slow]
