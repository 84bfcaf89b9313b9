# MBIST mode of bbv_top, timed like functional mode since the march engines run on clk
set ::constraints_mode mbist

# ORFS reads a copy of SDC_FILE from its results folder, so the shared file is also looked for beside SDC_FILE
set shared [file join [file dirname [info script]] bbv_top.sdc]
if {![file exists $shared] && [info exists ::env(SDC_FILE)]} {
    set shared [file join [file dirname $::env(SDC_FILE)] bbv_top.sdc]
}
source $shared
