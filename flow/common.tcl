# ============================================================================
# common.tcl  Kit, views and settings for every layout stage
# ============================================================================

source $::env(FLOW_CFG)
# Options that only the layout tool of record takes; without it, none.
set hold_repair_flags {}
set tree_flags {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
source [file dirname [info script]]/check_spares.tcl

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The clock tree and routing stages load the slow and fast corners together,
# while the views and the earlier stages load one.
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design with its constraints and wire values
# ----------------------------------------------------------------------------
proc load_design {odb {tree_built 0}} {
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::place_routing_layers

  # Clock gates and clock muxes are kit cells chosen in the RTL.
  set kept 0
  foreach pattern $::keep_cells {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_touch $cells
      incr kept [llength $cells]
    }
  }
  puts "cells kept as instantiated: $kept"
}

# Clock gates that synthesis inferred: every gate of the kit that is not a
# kept cell of the RTL.
proc inferred_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_clock_gates} {
      continue
    }
    set kept 0
    foreach pattern $::keep_cells {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend gates $inst
    }
  }
  return $gates
}

# Constraints of every mode with the tree built. The functional mode keeps
# the corners of the session, and each other mode gets a scene per corner.
proc load_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # The scenes come first, because budgets at the mean register arrival are
  # worked out while the constraints are read.
  foreach mode [lrange $::timing_modes 1 end] {
    set_mode $mode
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(LIB_FILES_$corner)
    }
    read_sdc -mode $mode [string map [list _func.sdc _$mode.sdc] $::env(SDC_FILE)]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Budgets at the mean register arrival pick their reference pin when the
# constraints are read, so they are read again once the wires are estimated
# or extracted, as the sign-off does.
proc reread_modes {} {
  foreach mode $::timing_modes {
    set_mode $mode
    read_sdc -mode $mode [string map [list _func.sdc _$mode.sdc] $::env(SDC_FILE)]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# A net that the functional constraints hold constant by case analysis (the
# mode port test_mode) has no slew that repair can see. Those ports are freed
# for the electrical repair alone, because timing repair would then see the
# scan clock through every clock mux.
proc repair_electrical {args} {
  set ports {}
  if {[llength $::repair_mode_ports]} {
    set ports [get_ports $::repair_mode_ports]
    unset_case_analysis $ports
  }
  repair_design {*}$args
  if {[llength $ports]} {
    set_case_analysis 0 $ports
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals at the first corner of the session
# ----------------------------------------------------------------------------
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene [lindex $::corners 0] -digits 4 $pin}
  if {![regexp {\([^)]+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Partition clock pins are left out, since their registers lie behind them.
proc mean_register_arrival {clock} {
  set blocks [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
  set count 0
  set total 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $blocks} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "no register of $clock"
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc open_report {path} {
  set ::report [open $path w]
}

proc note {name value} {
  puts $::report [format "%-40s %s" $name $value]
  flush $::report
}

# Worst setup and hold slack and setup TNS of each loaded corner. The timer
# returns these in seconds.
proc note_slack {stage} {
  foreach corner [sta::corners] {
    set name [$corner name]
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    note "setup WNS $name, $stage (ns)" [format %.3f $setup]
    note "setup TNS $name, $stage (ns)" [format %.3f $tns]
    note "hold WNS $name, $stage (ns)"  [format %.3f $hold]
  }
}

# Cell count, cell area and utilization over the core less the macros; fill,
# decap and antenna cells stay out of both.
proc note_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set macro_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller] && ![string match {sg13g2_decap_*} [$master getName]]
              && [$master getName] ne "sg13g2_antennanp"} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  note "standard cells"                    $count
  note "of which spares and their ties"    $spares
  note "standard cell area (um2)"          [format %.1f $area]
  note "utilization, cells over free core" [format %.3f [expr {$area / ($core_area - $macro_area)}]]
}

# ----------------------------------------------------------------------------
# Extraction at the sign-off's RC corners
# ----------------------------------------------------------------------------
# The wire estimates set lower via resistances than the technology LEF gives,
# and extraction takes them from the database, so each cut layer gets its LEF
# value back first. The slow corner carries 12% more capacitance and the fast
# one 12% less, written as the unit of each file.
set rc_corner_scales {slow 1.12 typ 1 fast 0.88}

proc restore_cut_resistances {} {
  set tech_lef [open $::platform/lef/sg13g2_tech.lef]
  set text [read $tech_lef]
  close $tech_lef
  set tech [ord::get_db_tech]
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]
              && [[$tech findLayer $layer] getType] eq "CUT"} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
}

proc extract_corners {folder} {
  file mkdir $folder
  restore_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  foreach {corner scale} $::rc_corner_scales {
    set spef [open $folder/$corner.spef w]
    puts -nonewline $spef [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $spef
  }
  file delete $folder/nominal.spef
}

# Scenes of other modes end in their corner's name (shift_slow). A corner
# named fill and a corner (fillslow) reads the parasitics with the fill as
# ground wires, from fill_folder.
proc read_corner_spefs {folder {fill_folder ""}} {
  foreach scene [sta::corners] {
    set name [$scene name]
    set corner [lindex [split $name _] end]
    if {[regexp {^fill(.+)$} $corner -> base]} {
      read_spef -corner $name $fill_folder/$base.spef
    } else {
      read_spef -corner $name $folder/$corner.spef
    }
  }
}
