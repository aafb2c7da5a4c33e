# Detailed route, fill and checks of a timing-ECO round, in a session of its own
# flow/be_eco.tcl repairs, writes the database with the touched nets unrouted
# and the lists below, and runs this script once an attempt.
source [file dirname [info script]]/be_setup.tcl
source [file dirname [info script]]/eco_checks.tcl

set mode $::env(BE_MODE)
set output $::env(BE_ECO_OUTPUT)
set reports $build_dir/reports

# cells_before, changed, wire_entries and touched, as flow/be_eco.tcl left them
source $::env(BE_ECO_STATE)
read_db $::env(BE_ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The log is read by flow/be_eco.tcl when the route stops.
set route_log $scratch_dir/eco_${mode}_route.log
if {[catch {
  tee -file $route_log [list detailed_route \
    -output_drc $reports/eco_${mode}_route_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1]
} message]} {
  puts "ECO $mode detailed route stopped: $message"
  exit 1
}
set markers [eco_drc_markers $reports/eco_${mode}_route_drc.rpt]
puts "ECO $mode detailed route DRC markers: $markers"
if {$markers > 0} {
  write_db $scratch_dir/eco_${mode}_routed.odb
  utl::error FLW 1 "ECO $mode left $markers router markers, see $scratch_dir/eco_${mode}_routed.odb"
}

set rerouted 0
dict for {name entries} $wire_entries {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire count] != $entries} {
    incr rerouted
  }
}
puts "ECO $mode: [dict size $touched] touched nets routed, $rerouted other nets whose wires changed"

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

# Placement and supplies after the ECO
set moved [eco_moved_cells $block $cells_before $changed]
set open_supplies [eco_open_supplies $block]
puts "ECO $mode: $moved cells moved that should have stayed, $open_supplies supply pins left open"
if {$moved > 0 || $open_supplies > 0} {
  utl::error FLW 2 "ECO $mode moved $moved locked cells or left $open_supplies supply pins open"
}
write_db $output

# Timing after extraction
# The database is written, so the extraction can rewrite the wires here.
eco_read_timing $mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $scratch_dir/eco_${mode}_after.spef
write_spef $spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}
report_slack "ECO $mode after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
