# ============================================================================
# pll_supply.tcl  Static drop of the PLL's own supply nets
# ============================================================================

source [file dirname [info script]]/pll_load.tcl

# The PLL draws its 4 mA at the nominal supply of 1.2 V.
set supply_volts  1.2
set pll_amps      0.004
set own_supplies  [list VDDPLL $supply_volts VSSPLL 0.0]
set out           $::env(PLL_OUT)

set_pdnsim_inst_power -inst [$pll getName] -power [expr {$supply_volts * $pll_amps}]

# ----------------------------------------------------------------------------
# Each net alone, fed at its ports on the die edge
# ----------------------------------------------------------------------------
foreach {name volts} $own_supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "PLL-ERROR net $name does not exist"
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]
            || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
          set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
          lappend sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        }
      }
    }
  }
  if {![llength $sources]} {
    error "PLL-ERROR $name has no port on the die edge to feed it"
  }
  set vsrc [open $out/$name.vsrc w]
  puts $vsrc [join $sources \n]
  close $vsrc
  puts "$name fed at [llength $sources] ports: [join $sources {; }]"

  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv -error_file $out/$name.errors.txt
}
