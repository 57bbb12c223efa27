# ============================================================================
# hold_cells.tcl  Worst hold path through each inserted hold cell
# ============================================================================

set out $::env(HOLD_OUT)

proc fail {message} {
  puts "HOLD-FAULT $message"
  error $message
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow read_layout.tcl]
require_inputs [concat $::env(HOLD_LEFS) $::env(HOLD_LIBS) $::env(HOLD_DEF) $::env(HOLD_SDC) $::env(HOLD_SPEF)]
read_layout $::env(HOLD_LEFS) $::env(HOLD_LIBS) $::env(HOLD_DEF)
read_sdc $::env(HOLD_SDC)

# Hold repair ran with the scan enable free in the functional mode, so that
# the shift paths were repaired in the same pass, and they are traced the
# same way here.
if {$::env(HOLD_MODE) eq "func"} {
  unset_case_analysis [get_ports $::env(HOLD_SCAN_ENABLE)]
}
read_spef $::env(HOLD_SPEF)

# ----------------------------------------------------------------------------
# One path per cell
# ----------------------------------------------------------------------------
set cells [get_cells $::env(HOLD_CELLS)]
if {[llength $cells] == 0} {
  fail "no cell named $::env(HOLD_CELLS)"
}

set report [open $out/hold_paths_$::env(HOLD_VIEW).txt w]
foreach cell $cells {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    fail "[get_full_name $cell] has [llength $inputs] inputs"
  }
  puts $report "HOLD-CELL [get_full_name $cell] [get_property $cell ref_name]"
  with_output_to_variable text {
    report_checks -path_delay min -through $inputs -format full_clock -digits 3
  }
  puts $report $text
}
close $report

# Functional clock of every register, for paths that bind in shift mode
if {$::env(HOLD_MODE) eq "func"} {
  set registers [open $out/registers_$::env(HOLD_VIEW).txt w]
  foreach clock [all_clocks] {
    foreach register [all_registers -cells -clock $clock] {
      puts $registers "[get_full_name $register] [get_name $clock]"
    }
  }
  close $registers
}
puts "hold cells traced: [llength $cells]"
