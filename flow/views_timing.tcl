# TIMING AS THE VIEWS SEE IT
# Sourced by flow/handoff.tcl and flow/insertion_eco.tcl.

# CONSTRAINTS WITHOUT THE PORT DRIVER
# write_timing_model counts the driver of the clock port into every arc, and
# the top drives the pins with its own cells. The functional constraints are
# read with every set_driving_cell line taken out, and the files they source
# from constraints/ are copied in with them.
proc constraints_without_driver {path} {
  set text ""
  set fp [open $path]
  foreach line [split [read $fp] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      append text [constraints_without_driver $inner]
      continue
    }
    append text $line "\n"
  }
  close $fp
  return $text
}
