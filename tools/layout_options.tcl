# ============================================================================
# layout_options.tcl  Options of laypnr's own for the layout stages
# ============================================================================

# Sourced by flow/common.tcl after the level's configuration, through
# LAYOUT_OPTIONS, which tools.mk sets. The layout scripts pass each list
# below to the command that it names and keep to OpenROAD's commands.

# repair_timing -hold: with a positive -hold_margin, laypnr also pads ends
# that already meet the margin narrowly. At the top's global route that
# turned 7 ends under the margin into 771 hold buffers (run 31's
# logs/6_route.log, RSZ-0046 and RSZ-0032); 926 of that layout's 2,032 hold
# cells met hold without them at the sign-off's extraction. -hold_missed_only
# repairs the ends under the margin alone.
set hold_repair_flags {}
if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
  set hold_repair_flags {-hold_missed_only}
}

# clock_tree_synthesis: laypnr copies the buffers of the clock network where
# a cluster suits it, and then drives the copies behind a clock gate with a
# root buffer. Each inferred gate must drive its one leaf buffer, so the tree
# makes no copies.
set tree_flags {-no_gate_clones}
