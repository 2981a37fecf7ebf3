# scan_en is held by case analysis, so the flow's bound on it stays out
set scan_en_held 1

# scan_en is held low in function, which takes the scan muxes out of the paths
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] merge.sdc]
