# Wire estimates calibrated to the kit's extraction rules
set_extraction_rules_file $::env(KIT_DIR)/rcx_patterns.rules
