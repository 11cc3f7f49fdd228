# Global-route estimate from the extraction rules

# The router foretells each wire's capacitance from the platform's extraction
# rules and the wires beside it. Values set before this keep their resistance.
# The capacitance so foretold takes no corner scale.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
