# Estimates that foretell extraction, from the platform's rules
set_extraction_rules_file [file join $::platform_dir rcx_patterns.rules]
