source $::env(PROJECT_DIR)/flow/iso_top/scan.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
