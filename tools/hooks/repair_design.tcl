# nets held by case analysis (scan_en in the functional mode) are repaired too
set ::repair_design_options [list -case_ports]
close_reachable_ends
