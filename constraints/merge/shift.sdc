set clock_period 10000

# scan_en is held by case analysis, so the flow's bound on it stays out
set scan_en_held 1

# scan_en is held high for the whole shift, so only the chains are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] merge.sdc]
