# Router results of an ECO

# Count the router's remaining violations and the signal nets without wire
# The router's report gives each violation a line of its own that starts
# with "violation type". A net with more than one pin and no wire is open.
proc route_problems {block drc_report} {
  if {![file exists $drc_report]} {
    error "no router report $drc_report"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return [list $violations $unrouted]
}
