# laypnr's estimates follow the extraction rules once it has read them
set_extraction_rules_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
