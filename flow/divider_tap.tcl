# ============================================================================
# divider_tap.tcl  Clocks a clock divider from an earlier tree level
# ============================================================================

# The tree builder balances a divider register with the leaves of its source
# tree, so the divided clock's own tree starts where the source tree ends and
# its registers are clocked that much later. The divider is moved up its
# source tree to the buffer output whose arrival leaves the two groups of
# registers at the same mean arrival.

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

foreach {mux_name mux_pin source_clock divided_clock} $cts_divider_taps {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "divider mux $mux_name is missing"
  }
  set divider [[[[$mux findITerm $mux_pin] getNet] getFirstOutput] getInst]
  set clock_pin [$divider findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "[$divider getName] drives $mux_name/$mux_pin and is no register"
  }

  set source_mean  [mean_register_arrival $source_clock]
  set divided_mean [mean_register_arrival $divided_clock]
  set divider_arrival [rise_arrival [get_pins [$divider getName]/CLK]]
  set target [expr {$divider_arrival - ($divided_mean - $source_mean)}]

  # The level that matches can lie a few millimetres away, and its wire alone
  # then breaks the clock pin's slew limit. The divider therefore takes its
  # clock from a buffer of its own beside it, and that buffer's input moves up
  # the tree, aiming at an arrival earlier by the buffer's delay.
  set leaf_net [$clock_pin getNet]
  set output_name [[[$divider findITerm Q] getNet] getName]
  set clock_net [odb::dbNet_create $block "${output_name}_clock"]
  $clock_net setSigType CLOCK
  set clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_divider_clock_buffer] \
                      "${output_name}_clock_buffer"]
  $clock_buffer setLocation {*}[$divider getLocation]
  $clock_buffer setPlacementStatus PLACED
  [$clock_buffer findITerm A] connect $leaf_net
  [$clock_buffer findITerm X] connect $clock_net
  set kept [$divider isDoNotTouch]
  $divider setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $clock_net
  $divider setDoNotTouch $kept
  estimate_parasitics -placement
  set buffer_input [get_pins [$clock_buffer getName]/A]
  set buffer_delay [expr {[rise_arrival [get_pins [$divider getName]/CLK]] - [rise_arrival $buffer_input]}]
  set target [expr {$target - $buffer_delay}]

  # Nets from the buffer's input net up to the tree root, with the arrival
  # at each driving buffer output
  set best_net $leaf_net
  set best_arrival [rise_arrival $buffer_input]
  set divider_arrival $best_arrival
  set net $best_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [input_iterm $inst]
    if {$input eq "NULL" || [[$inst getMaster] isBlock]} {
      break
    }
    set net [$input getNet]
    set upstream [[$net getFirstOutput] getInst]
    if {$upstream eq "NULL"} {
      break
    }
    set arrival [rise_arrival [get_pins [$upstream getName]/[[[output_iterm $upstream] getMTerm] getName]]]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best_net $net
      set best_arrival $arrival
    }
  }

  set buffer_clock [$clock_buffer findITerm A]
  $buffer_clock disconnect
  $buffer_clock connect $best_net
  note "divider [$divider getName]" [format "on %s through %s, %.3f ns earlier, buffer %.3f ns" \
                                       [$best_net getName] [$clock_buffer getName] \
                                       [expr {$divider_arrival - $best_arrival}] $buffer_delay]
  note "register arrival $source_clock, $divided_clock (ns)" [format "%.3f %.3f" $source_mean $divided_mean]

  # The divider's output is a clock source, which hold repair leaves alone,
  # so its data loads (its own next state and the scan chain) get a buffered
  # net of their own.
  set output [[$divider findITerm Q] getNet]
  set data_net [odb::dbNet_create $block "[$output getName]_data"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_divider_buffer] "[$output getName]_data_buffer"]
  $buffer setLocation {*}[$divider getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $data_net
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $mux && $inst ne $buffer} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $data_net
      $inst setDoNotTouch $kept
    }
  }
}
