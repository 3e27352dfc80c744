# Column clock arrivals on the extracted layout.
source [file join [file dirname [info script]] clock_report.tcl]
clock_report::write $::env(REPORTS_DIR)/6_column_clock.rpt
