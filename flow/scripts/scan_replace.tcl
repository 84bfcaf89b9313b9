# Scan replacement, ahead of the power grid: on this kit scan_replace crashes once the grid exists
set stage_input $::env(WORK_HOME)/2_floorplan.odb
source [file dirname [info script]]/load.tcl

scan_replace

write_db $::env(WORK_HOME)/3_scan.odb
