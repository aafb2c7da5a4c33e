# Timing setup and placement, routing and supply checks of the timing-ECO stage

# Corners, constraints and routing layers of a round in one mode
proc eco_read_timing {mode} {
  read_corners {SS TT FF}
  if {$mode eq "shift"} {
    read_constraints $::shift_sdc 1
    time_shift_through_gates
  } else {
    read_constraints $::env(SDC_FUNC) 1
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Master, location and orientation of every cell, by name
proc eco_cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Markers in a detailed-router DRC report
# A clean route leaves the report empty, so a missing report must stop the
# stage rather than count as clean. A line of any other form than the
# router's marker lines is an error too, because a report in a format we do
# not parse would otherwise read as zero markers.
proc eco_drc_markers {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "DRC report $path is missing or unreadable"
  }
  set report [open $path]
  set lines [split [read $report] "\n"]
  close $report

  set markers 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {$line ne "" && ![regexp {^(srcs:|comment:|bbox = )} $line]} {
      error "DRC report $path line $number not understood: $line"
    }
  }
  return $markers
}

# Cells whose master, location or orientation is not what it was
# Cells named in changed, and cells no longer in the block, are skipped.
proc eco_moved_cells {block before changed} {
  set now [eco_cell_places $block]
  set moved 0
  dict for {name place} $before {
    if {[dict exists $changed $name] || ![dict exists $now $name]} continue
    if {[dict get $now $name] ne $place} {
      incr moved
    }
  }
  return $moved
}

# Supply pins without a net
proc eco_open_supplies {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
