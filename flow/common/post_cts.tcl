# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLOCKED_SDC)

# shift paths through the scan inputs need hold repair too, so the enable is left free here
# and the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# placement left the enable unbuffered while it was a constant, so its tree is built here
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
