global_connect
source [file join $::env(PROJECT_FLOW) interface_report.tcl]
