source [file join $::env(PROJECT_FLOW) .. constraints func.sdc]

# scan and test inputs
# The flow leaves scan_en and test_mode free, so that the shift paths get hold repair and both
# inputs get buffer trees. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
