# ============================================================================
# pdn.tcl  Power grid with macro straps and supply pins
# ============================================================================

source [file dirname [info script]]/common.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
foreach {net kind} $pdn_own_supplies {
  add_global_connection -net $net -inst_pattern $pdn_own_supply_instance -pin_pattern "^${net}\$" -$kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
if {[llength $pdn_pin_layers]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
foreach strap $pdn_core_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$pdn_strap_extend
}
foreach layers $pdn_core_connects {
  add_pdn_connect -grid core -layers $layers
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
define_pdn_grid -name macros -macro -cells $pdn_macro_cells -voltage_domains CORE -halo $pdn_macro_halo
foreach strap $pdn_macro_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach layers $pdn_macro_connects {
  add_pdn_connect -grid macros -layers $layers
}

pdngen

# ----------------------------------------------------------------------------
# Own supplies of a macro, strapped to the die edge
# ----------------------------------------------------------------------------
# These nets join nothing but their macro, so they are drawn here and not by
# the grid generator, which would tie them into the core domain.
set dbu [$block getDbUnitsPerMicron]
foreach {net kind} $pdn_own_supplies {
  set supply [$block findNet $net]
  $supply setSpecial
  set inst [$block findInst $pdn_own_supply_instance]
  set layer [[ord::get_db_tech] findLayer $pdn_own_supply_layer]
  set wire [odb::dbSWire_create $supply ROUTED]
  set width [expr {round($pdn_own_supply_width * $dbu)}]
  set shapes 0
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set rect [$box getBox]
      [$inst getTransform] apply $rect
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      odb::dbSBox_create $wire $layer 0 [expr {$y - $width / 2}] [$rect xMax] [expr {$y + $width / 2}] STRIPE
      set port [odb::dbBTerm_create $supply $net]
      $port setIoType INOUT
      $port setSigType [string toupper $kind]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer 0 [expr {$y - $width / 2}] $width [expr {$y + $width / 2}]
      $pin setPlacementStatus FIRM
      incr shapes
    }
  }
  if {$shapes != 1} {
    error "$net of $pdn_own_supply_instance has $shapes pin shapes on $pdn_own_supply_layer, one expected"
  }
  puts "own supply $net strapped to the west die edge"
}

# ----------------------------------------------------------------------------
# Supply pins at the die edges
# ----------------------------------------------------------------------------
# Where the level is fed at its edges, each strap on an edge's layer that
# reaches that edge gets a pin there, and no other grid shape is a pin.
set die [$block getDieArea]
set pin_length [expr {round($pdn_edge_pin_length * $dbu)}]
foreach net [expr {[llength $pdn_edge_pins] ? {VDD VSS} : {}}] {
  set supply [$block findNet $net]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pins 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach {edge layer} $pdn_edge_pins {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          north {set reaches [expr {$y1 == [$die yMax]}]; set pin_box [list $x0 [expr {$y1 - $pin_length}] $x1 $y1]}
          south {set reaches [expr {$y0 == [$die yMin]}]; set pin_box [list $x0 $y0 $x1 [expr {$y0 + $pin_length}]]}
          east  {set reaches [expr {$x1 == [$die xMax]}]; set pin_box [list [expr {$x1 - $pin_length}] $y0 $x1 $y1]}
          west  {set reaches [expr {$x0 == [$die xMin]}]; set pin_box [list $x0 $y0 [expr {$x0 + $pin_length}] $y1]}
          default {error "unknown die edge $edge"}
        }
        if {!$reaches} {
          continue
        }
        set port [odb::dbBTerm_create $supply "${net}_${edge}_$pins"]
        $port setIoType INOUT
        $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $port setSpecial
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$box getTechLayer] {*}$pin_box
        $pin setPlacementStatus FIRM
        dict incr edge_pins $edge
        incr pins
      }
    }
  }
  foreach {edge layer} $pdn_edge_pins {
    if {![dict exists $edge_pins $edge]} {
      error "$net has no $layer strap at the $edge edge"
    }
    puts "$net: [dict get $edge_pins $edge] pins on $layer at the $edge edge"
  }
  unset edge_pins
}

# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------
foreach net [concat {VDD VSS} [dict keys $pdn_own_supplies]] {
  check_power_grid -net $net -error_file $build/pdn_$net.rpt
}
source [file dirname [info script]]/check_supplies.tcl

write_db $build/3_pdn.odb
