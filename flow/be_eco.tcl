# Timing ECO on the routed and filled database, in one mode a run
source [file dirname [info script]]/be_setup.tcl

set mode $::env(BE_MODE)
read_db $::env(BE_ECO_INPUT)
read_corners {SS FF}
if {$mode eq "shift"} {
  read_constraints $shift_sdc 1
  time_shift_through_gates
} else {
  read_constraints $::env(SDC_FUNC) 1
}

set reports $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics extracted from this database
# Placement and global-route estimates missed hold on the first routed layout
# by up to 24 ps (the scan_in[7] hop in the shift mode), so the last repair
# reads the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $scratch_dir/eco_$mode.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_slack "ECO $mode before"

# Fill out, and the placed cells held where they are
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

# Repair
# Only new and resized cells may move in legalization, so the rest of the
# routing stays valid. The shift mode repairs hold only.
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin 5 -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

# Wires of the touched nets
# A net is routed again when one of its cells is new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dict set changed $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
      break
    }
  }
}
puts "ECO $mode: [dict size $changed] cells new, resized or moved, $touched nets to route again"

if {$touched > 0} {
  detailed_route \
    -output_drc $reports/eco_${mode}_route_drc.rpt \
    -verbose 1
  set markers 0
  if {[file exists $reports/eco_${mode}_route_drc.rpt]} {
    set report [open $reports/eco_${mode}_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $report
  }
  puts "ECO $mode detailed route DRC markers: $markers"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area
write_db $::env(BE_ECO_OUTPUT)
