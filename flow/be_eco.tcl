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
# (setup) or 6 ps (hold) above the target. Hold repair keeps setup above
# 20 ps. The shift round repairs hold only.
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
# round therefore repairs slew on the extracted wires with the 10% margin of
# the global-route stage, ahead of the timing repair (4 nets and 7 buffers on
# that layout). The round's whole-die route (see below) can still put a net
# over the limit (15 loads of a BUFx6f with 57 loads, 320.2 to 326.9 ps, on
# that layout); flow/be_eco_route.tcl swaps the Vt of such drivers after the
# route. Fanout does not depend on the wires, and
# sta::max_fanout_violation_count crashes in this session (signal 11 in
# CheckFanouts::check), so it is left to the earlier stages.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO $mode: $electrical slew and capacitance violations"
if {$mode eq "func"} {
  repair_design -slew_margin 10 -verbose
}

# Timing repair
# The whole-die route moved the worst hold at FF by up to 2.6 ps (13.0 to
# 10.4 and to 11.6 ps on two builds), so hold is repaired to 16 ps, the
# global-route stage's margin, which leaves the next round's 12 ps trigger
# clear of that spread.
set hold_target 16
if {$mode eq "func" && $worst_setup < 22} {
  repair_timing -setup -setup_margin 25 -verbose
}
if {$worst_hold < 12} {
  repair_timing -hold -hold_margin $hold_target -setup_margin 20 -verbose
}

# Shift-mode hold in the functional round
# Each round that repairs routes the whole die, and a second route moves the
# functional margins again, unchecked by the shift round. The functional
# round therefore also repairs shift-mode hold before its route. Hold checks
# do not depend on the clock period, and the shift SDC differs from the
# functional one in its period, its maximum port delays and the case on
# scan_en, so moving that case to the flops' SE pins, as the shift round does
# (time_shift_through_gates), gives the shift mode's hold paths here. The
# shift round that follows then checks the routed result in its own SDC and
# repairs only what is still within its trigger.
if {$mode eq "func"} {
  time_shift_through_gates
  set worst_shift_hold 1e9
  foreach corner {SS TT FF} {
    set worst_shift_hold [expr {min($worst_shift_hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  puts [format "ECO %s: worst shift-mode hold %.1f ps" $mode $worst_shift_hold]
  if {$worst_shift_hold < 12} {
    repair_timing -hold -hold_margin $hold_target -setup_margin 20 -verbose
  }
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

# Wires
# An unchanged routed database given to detailed_route in a new session
# stops on DRT-1231 in the router's first pass (spare_g24_flop_2/SI on the
# repaired RTL's 5_3_fill.odb, with no cell added or moved), and destroying
# the named nets' wires only moved the stop to other pins: four attempts in
# a row stopped on five different pins. An incremental route therefore
# cannot serve this layout, and every round that repairs routes the whole
# die again from its guides, as the main route did. The touched nets lose
# their wires ahead of the incremental global route, which gives them new
# guides; every other signal net, clock nets too, keeps its guide and loses
# its wire after it.
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set wire_entries [dict create]
puts "ECO $mode: $destroyed more signal wires destroyed, the whole die is routed again from its guides"
write_db $scratch_dir/eco_${mode}_placed.odb

# Detailed route in a session of its own
# A route continued in the session that repaired stalled (7,355 markers down
# to 1,652 on the first 1.1 build), so the route runs flow/be_eco_route.tcl
# in a new OpenROAD session, from the database and the cell and net lists
# written here, and that session writes the output.
set placed $scratch_dir/eco_${mode}_placed.odb
set state $scratch_dir/eco_${mode}_state.tcl
set ::env(BE_ECO_ROUTE_INPUT) $placed
set ::env(BE_ECO_STATE) $state
file delete -force $output
set file [open $state w]
foreach name {cells_before changed wire_entries touched} {
  puts $file [list set $name [set $name]]
}
close $file
puts "ECO $mode: route in a new session"
if {[catch {
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $flow_dir/be_eco_route.tcl >@ stdout 2>@ stderr
} message]} {
  error "ECO $mode route session: $message"
}
if {![file isfile $output]} {
  error "ECO $mode: the route session ended without writing $output"
}
puts "ECO $mode: routed and written"
