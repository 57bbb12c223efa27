# ============================================================================
# timing.tcl  Final timing of one mode at one corner
# ============================================================================

source [file dirname [info script]]/common.tcl
set mode   $::env(TIMING_MODE)
set corner $::env(CORNER)

# One mode and one corner a session, as at sign-off, because with several
# corners loaded a divided clock takes the slow latency at the fast corner.
# Budgets at the mean register arrival take their reference when the
# constraints are read, so the parasitics come first.
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc [string map [list _func.sdc _$mode.sdc] $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths and figures
# ----------------------------------------------------------------------------
set name ${mode}_$corner
set out $::env(TIMING_OUT)
file mkdir $out
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap} -digits 3 > $out/${name}_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap} -digits 3 > $out/${name}_hold.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/${name}_electrical.txt

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
set figures [open $out/$name.txt w]
puts $figures [format "%-8s %-6s %8.3f %8.3f" $mode $corner $setup $hold]
close $figures
puts [format "timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
