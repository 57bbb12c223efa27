# ============================================================================
# read_layout.tcl  Inputs check and reading of a routed layout
# ============================================================================

# A missing or empty input stops the script through the caller's fail.
proc require_inputs {paths} {
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      fail "missing input: $path"
    }
  }
}

# Standard cells first among the libraries, because the first sets the units.
proc read_layout {lefs libs def} {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $def
}
