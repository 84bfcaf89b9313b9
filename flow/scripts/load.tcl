# Libraries, database and constraints for one stage

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $stage_input

# The checks look for warnings among the messages of read_sdc
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]

# The mode files hold scan_en and test_mode by case analysis. The flow leaves
# them free, so that shift paths get their hold repair along with the rest.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}

source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(WORK_HOME)/reports
file mkdir $reports

# Signal ports matching a pattern, in bus order
proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] == "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
