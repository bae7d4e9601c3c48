# Estimates follow the kit's extraction rules, and timing, repairs and reports
# aim at the sign-off reading of the constraints, coupling between wires
# included. The plain estimate read the placed slice several hundred ps
# better than this.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_signoff_aim
