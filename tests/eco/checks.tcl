# Cases of flow/eco_checks.tcl on a two-cell block
set root [file normalize [file join [file dirname [info script]] .. ..]]
set cases $root/tests/cases
set work $root/build/tests/eco
set lef_dir $root/build/platform/asap7_m7/lef
source $root/flow/eco_checks.tcl

set count 0
set failures 0

proc expect {name expected script} {
  incr ::count
  if {[catch {uplevel 1 $script} result]} {
    puts "FAIL $name: error ($result), expected $expected"
    incr ::failures
  } elseif {$result != $expected} {
    puts "FAIL $name: $result, expected $expected"
    incr ::failures
  } else {
    puts "PASS $name: $result"
  }
}

proc expect_error {name script} {
  incr ::count
  if {[catch {uplevel 1 $script} result]} {
    puts "PASS $name: error ($result)"
  } else {
    puts "FAIL $name: $result, expected an error"
    incr ::failures
  }
}

# Block
foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef} {
  if {![file isfile $lef_dir/$file]} {
    error "$lef_dir/$file not found, run make platform first"
  }
  read_lef $lef_dir/$file
}
read_verilog $cases/eco_cells.v
link_design eco_cells
initialize_floorplan -die_area {0 0 4.32 4.32} -core_area {1.08 1.08 3.24 3.24} -site asap7sc7p5t
set block [ord::get_db_block]

foreach {name x} {inverter 1296 buffer 2160} {
  set inst [$block findInst $name]
  $inst setLocation $x 1080
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Router markers
file mkdir $work
set missing $work/missing_route_drc.rpt
file delete $missing
expect "clean DRC report" 0 {eco_drc_markers $cases/eco_route_drc_clean.rpt}
expect "DRC report with two markers" 2 {eco_drc_markers $cases/eco_route_drc_two.rpt}
expect_error "missing DRC report" {eco_drc_markers $missing}
expect_error "DRC report with a log line" {eco_drc_markers $cases/eco_route_drc_unparsed.rpt}

# Moved cells
set before [eco_cell_places $block]
set inverter [$block findInst inverter]
set buffer [$block findInst buffer]
expect "no cell moved" 0 {eco_moved_cells $block $before {}}

$inverter setLocation 1404 1080
expect "inverter moved two sites" 1 {eco_moved_cells $block $before {}}
expect "moved inverter listed as changed" 0 {eco_moved_cells $block $before {inverter 1}}

# A flip keeps the origin and moves the corner that getLocation returns, so
# the corner is set back to leave the orientation as the only difference.
$inverter setOrient MY
$inverter setLocation 1296 1080
expect "inverter flipped in place" 1 {eco_moved_cells $block $before {}}

$inverter setOrient R0
$inverter setLocation 1296 1080
expect "inverter back in place" 0 {eco_moved_cells $block $before {}}

$buffer swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
expect "buffer swapped to BUFx3" 1 {eco_moved_cells $block $before {}}

# Open supplies
expect "all supplies connected" 0 {eco_open_supplies $block}

[$buffer findITerm VDD] disconnect
expect "buffer VDD disconnected" 1 {eco_open_supplies $block}

# Report parser of the Vt-swap step
# violating_pins is read from flow/be_eco_route.tcl as written there, and
# tee stands in for the report, giving it the text of a case file.
set channel [open $root/flow/be_eco_route.tcl]
set route_lines [split [read $channel] "\n"]
close $channel
set definition ""
foreach line $route_lines {
  if {$definition eq "" && ![string match "proc violating_pins *" $line]} continue
  append definition $line "\n"
  if {[info complete $definition]} break
}
if {$definition eq ""} {
  error "no proc violating_pins in flow/be_eco_route.tcl"
}
eval $definition
rename tee tee_of_openroad
proc tee {args} {
  upvar 1 text text
  set channel [open $::report_case]
  set text [read $channel]
  close $channel
}
set report_case $cases/eco_slew_clean.rpt
expect "slew report with no violation" 0 {llength [violating_pins]}
set report_case $cases/eco_slew_two.rpt
expect "slew and capacitance report, two pins" {_50574_/A1 place3775/A} {violating_pins}
set report_case $cases/eco_slew_unparsed.rpt
expect_error "slew report with a line of another form" {violating_pins}
rename tee {}
rename tee_of_openroad tee

puts "ECO check cases: $count, failures: $failures"
exit [expr {$failures > 0}]
