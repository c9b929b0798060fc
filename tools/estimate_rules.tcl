# estimates from the extraction rules that sign-off uses, in place of the platform's fitted layer values
set_extraction_rules_file $::env(RCX_RULES)
