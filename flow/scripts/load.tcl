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

# Wire capacitance a layer, fitted to a level's own extraction (WIRE_RC_FILE),
# for global-route estimates. Resistance stays as the platform sets it, and
# where it sets none (TopMetal1, which the estimates would otherwise take as
# free) it is the layer's sheet resistance at its minimum width.
if { [info exists ::env(WIRE_RC_FILE)] } {
  source $::env(WIRE_RC_FILE)
  foreach {corner layer capacitance} $wire_capacitance {
    if { $corner ni $::env(CORNERS) } {
      continue
    }
    set tech_layer [$tech findLayer $layer]
    set resistance [expr { [est::layer_resistance $tech_layer [sta::find_scene $corner]] * 1e-9 }]
    if { $resistance == 0 } {
      set resistance [expr { [$tech_layer getResistance] / [ord::dbu_to_microns [$tech_layer getWidth]] * 1e-3 }]
    }
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
}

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
