# -----------------------------------------------------------------------------
# keep_wires.tcl
# Keeps the wires of uncut nets over the end of an incremental global route
# -----------------------------------------------------------------------------

# The incremental global route rips up and routes again nets that an edit did
# not cut, in the crowded parts of the die, and drops their wires: on the top
# with 1,742 cut nets it took 677 more, among them the partition trunk's
# partition_clock_17 and 18, which detailed routing then rebuilt on M2 to M4
# (the partitions' clock 176 ps later at SS); with the clock nets kept, the
# data nets that it took came back longer (setup -189.1 ps against -51.4 ps
# before the stage). The B0 edit shares this guard; on the top's first B0
# rounds (top-b0-2) it found nothing to put back.
#
# keep_wires_end ends the incremental session itself: every uncut net's wires
# are copied into a holder net of their own before it and put back where it
# dropped them afterwards, so that only the cut nets are routed again. It
# returns the names of the nets whose wires were put back.
#
#   cut: a dict whose keys are the database names of the cut nets
proc keep_wires_end {block cut args} {
  set wired {}
  set holders {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} { continue }
    lappend wired $net
    if {![dict exists $cut [$net getName]]} {
      set holder [odb::dbNet_create $block keep_wires_[dict size $holders]]
      [odb::dbWire_create $holder] append [$net getWire]
      dict set holders $net $holder
    }
  }
  global_route -end_incremental {*}$args
  set dropped {}
  foreach net $wired {
    if {[$net getWire] eq "NULL" && ![dict exists $cut [$net getName]]} {
      if {![dict exists $holders $net]} {
        error "keep_wires: no holder for the wires of [$net getName]"
      }
      [odb::dbWire_create $net] append [[dict get $holders $net] getWire]
      lappend dropped [$net getName]
    }
  }
  dict for {net holder} $holders { odb::dbNet_destroy $holder }
  return $dropped
}
