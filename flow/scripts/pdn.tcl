# Power grid: one supply, VDD and VSS, with the SRAM array supply tied to VDD
set stage_input $::env(WORK_HOME)/3_scan.odb
source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(DESIGN_DIR)/pdn.tcl
pdngen

write_db $::env(WORK_HOME)/4_pdn.odb
