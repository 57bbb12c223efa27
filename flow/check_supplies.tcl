# ============================================================================
# check_supplies.tcl  Stops on a supply pin without a net
# ============================================================================

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "SUPPLY-FAULT [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}
