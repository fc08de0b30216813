# Wire values for laypnr's estimates

# The flow's own values come first. With the kit's extraction rules read after them, laypnr's
# estimates at placement and global route foretell the extraction that sign-off makes, so that the
# clock tree and the repairs see the skew that the routed block will have.
source [file join [file dirname [info script]] .. flow setRC.tcl]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
