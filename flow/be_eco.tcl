# Timing ECO on the routed and filled database, in one mode a run
source [file dirname [info script]]/be_setup.tcl
source [file dirname [info script]]/eco_checks.tcl

set mode $::env(BE_MODE)
set input $::env(BE_ECO_INPUT)
set output $::env(BE_ECO_OUTPUT)
set reports $build_dir/reports

read_db $input
eco_read_timing $mode
remove_fillers
set block [ord::get_db_block]

# Parasitics extracted from this database
# Extraction rewrites every routed wire in its own order and drops the
# router's patches. A database written after it showed over 71,000 markers in
# check_drc (Short, Rect Only, Min Area), and the router then saw 1.6 million.
# The wires are therefore copied aside first and put back once the SPEF is
# written, together with their unordered flag.
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept $net $copy
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $scratch_dir/eco_${mode}_before.spef
write_spef $spef
dict for {net copy} $kept {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  $net setWireOrdered 0
}
foreach net [$block getNets] {
  $net destroyParasitics
}
puts "ECO $mode: [dict size $kept] routed wires put back after extraction"
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}
report_slack "ECO $mode before"

# Cells and connections before repair
set cells_before [eco_cell_places $block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# Sign-off wants +20 ps of setup at SS and +10 ps of hold at every corner.
# A repair starts only when a slack comes within 2 ps of its target, so that
# a layout already clear passes through unchanged, and it then works to 5 ps
# (setup) or 3 ps (hold) above the target. Hold repair keeps setup above
# 20 ps. The shift mode repairs hold only.
set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
set worst_hold 1e9
foreach corner {SS TT FF} {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
}
puts [format "ECO %s: worst setup at SS %.1f ps, worst hold %.1f ps" $mode $worst_setup $worst_hold]

global_route -start_incremental

# Slew and capacitance on the extracted wires
# Global route repairs these on estimated wires, and a net can come out over
# its limit once routed: on the repaired RTL's layout net _15315_, a NAND2x1
# with five loads, read 326 ps of slew at SS against 320. The functional
# round repairs such nets on the extracted wires, ahead of the timing repair.
# Fanout does not depend on the wires, and sta::max_fanout_violation_count
# crashes in this session (signal 11 in CheckFanouts::check), so it is left
# to the earlier stages.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO $mode: $electrical slew and capacitance violations"
if {$mode eq "func" && $electrical > 0} {
  repair_design -verbose
}

if {$mode eq "func" && $worst_setup < 22} {
  repair_timing -setup -setup_margin 25 -verbose
}
if {$worst_hold < 12} {
  repair_timing -hold -hold_margin 13 -setup_margin 20 -verbose
}

# Legalization of new and resized cells
# Every other cell is locked, so the routing around it stays valid.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Cells and nets that changed
set new_cells 0
set changed_cells 0
set changed {}
dict for {name now} [eco_cell_places $block] {
  if {![dict exists $cells_before $name]} {
    incr new_cells
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne $now} {
    incr changed_cells
    dict set changed $name 1
  }
}
set removed_cells 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
      break
    }
  }
  if {$dirty} {
    dict set touched $name 1
  }
}
puts "ECO $mode: $new_cells cells new, $changed_cells resized or moved, $removed_cells removed, [dict size $touched] nets to route again"
set listing [open $reports/eco_${mode}_touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing

# Nothing to route
# The output is then a plain copy of the input, fillers and all.
if {[dict size $touched] == 0} {
  puts "ECO $mode: no repair needed, $output is a copy of $input"
  file copy -force $input $output

  # The copy keeps the input's time, which is older than this stage's input
  # stamp, so the next make would run the stage again.
  file mtime $output [clock seconds]
  exit
}

# Nets of the changed cells' neighbours
# A cell that abuts a new or resized one can lose the access that its old
# wires used, so the nets of every cell within 0.25 um in the same row are
# routed again too. Clock nets keep their wires.
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[$block getDbUnitsPerMicron] / 4}]
set neighbour_nets 0
dict for {name flag} $changed {
  set box [[$block findInst $name] getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max other
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
    if {[dict exists $changed [$other getName]] || [[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr neighbour_nets
      }
    }
  }
}
puts "ECO $mode: [dict size $touched] nets to route again, $neighbour_nets of them beside the changed cells"

# Scan-enable nets
# Every DRT-1231 seen in these rounds (three on two layouts) was on the SE
# pin of a flop that kept its wire, in the router's first three passes. The
# scan_en nets are therefore routed again in every round that routes at all.
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![is_spare [$iterm getInst]]} {
      dict set touched [$net getName] 1
      incr scan_enable_nets
      break
    }
  }
}
puts "ECO $mode: $scan_enable_nets scan-enable nets routed again, [dict size $touched] nets in all"

# Wires of the touched nets
set wire_entries {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} {
    odb::dbWire_destroy $wire
  } else {
    dict set wire_entries [$net getName] [$wire count]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt
write_db $scratch_dir/eco_${mode}_placed.odb

# Detailed route, each attempt in a session of its own
# Nets that keep their wires stay fixed through the router's first three
# passes, each a pass over the whole die. A later pass can stop on DRT-1231
# for a pin of an untouched net that it has ripped up, since the incremental
# route computes access points only for the pins of the nets it was given.
# Destroying the named nets' wires and routing again only moved the stop to
# other pins: four attempts in a row stopped on five different pins (the
# build of runs/function_repair.rst). A second attempt therefore destroys
# every signal wire and routes the whole die again from its guides, as the
# main route did. A route continued in the session of a stopped one stalled
# (7,355 markers down to 1,652 on the first 1.1 build), so every attempt runs
# flow/be_eco_route.tcl in a new OpenROAD session, from the database and the
# cell and wire lists written here, and that session writes the output.
set placed $scratch_dir/eco_${mode}_placed.odb
set state $scratch_dir/eco_${mode}_state.tcl
set route_log $scratch_dir/eco_${mode}_route.log
set ::env(BE_ECO_ROUTE_INPUT) $placed
set ::env(BE_ECO_STATE) $state
file delete -force $output
set attempts 0
while {1} {
  incr attempts
  write_db $placed
  set file [open $state w]
  foreach name {cells_before changed wire_entries touched} {
    puts $file [list set $name [set $name]]
  }
  close $file
  file delete -force $route_log
  puts "ECO $mode: route attempt $attempts in a new session"
  set failed [catch {
    exec openroad -no_init -exit -threads $::env(NUM_CORES) $flow_dir/be_eco_route.tcl >@ stdout 2>@ stderr
  } message]
  if {!$failed} break
  if {![file readable $route_log]} {
    error "ECO $mode route session: $message, before its detailed route"
  }
  set log [open $route_log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempts >= 2 || [llength $pins] == 0} {
    error "ECO $mode route session: $message"
  }
  foreach {match pin} $pins {
    puts "ECO $mode: DRT-1231 on [string map {\\ {}} $pin], route again with every signal wire destroyed"
  }

  # Every signal net routed again
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
      incr destroyed
    }
  }
  set wire_entries [dict create]
  puts "ECO $mode: $destroyed signal wires destroyed, the whole die routed again from its guides (attempt [expr {$attempts + 1}])"
}
if {![file isfile $output]} {
  error "ECO $mode: the route session ended without writing $output"
}
puts "ECO $mode: routed and written in attempt $attempts"
