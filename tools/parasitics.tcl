# Wire parasitics for estimates

# Have every estimate foretell the extraction of the routed layout
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
