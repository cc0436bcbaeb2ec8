# estimates from the extraction rules, so that they foretell extraction
set_extraction_rules_file $KIT_PLATFORM_DIR/rcx_patterns.rules
