# Estimates follow the kit's extraction rules. Sign-off times the extracted
# layout by the Liberty tables alone, without crosstalk, so the aim is the
# plain one. The default aim adds 15% to late data and switching neighbours,
# and read the placed slice about 400 ps worse than this.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_signoff_aim -placed
