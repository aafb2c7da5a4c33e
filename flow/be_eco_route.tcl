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

puts "ECO $mode: [dict size $touched] touched nets and every other signal net routed"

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

# Slew and capacitance left by the route
# The route can still put a net over its limit, and a new route would move
# others. A cell's Vt flavours share its footprint, pins and metal in this
# library (the LEF macros differ only in their implant layers), so such a
# net's driver is swapped to the fastest flavour with no wire changed, and the
# extracted parasitics stay valid. The swaps are applied to the written
# database by flow/be_eco_swap.tcl, since the extraction here has rewritten
# the wires of this session's copy.
proc violating_pins {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "violation line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}
set swaps {}
set pins [violating_pins]
foreach pin $pins {
  set split [string last / $pin]
  if {$split < 0} {
    puts "ECO $mode: port $pin over its limit"
    continue
  }
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO $mode: violating pin $pin is not on a cell of the block"
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    puts "ECO $mode: $pin over its limit, driven by no cell"
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    puts "ECO $mode: $pin over its limit, driver [$driver getName] ($master) has no Vt flavour"
    continue
  }
  if {$flavour eq "SL" || [dict exists $swaps [$driver getName]]} continue
  $driver swapMaster [[ord::get_db] findMaster ${base}SL]
  dict set swaps [$driver getName] ${base}SL
  puts "ECO $mode: $pin over its limit, driver [$driver getName] $master to ${base}SL"
}
if {[dict size $swaps] > 0} {
  set file [open $scratch_dir/eco_${mode}_swaps.tcl w]
  puts $file [list set swaps $swaps]
  close $file
  set ::env(BE_ECO_SWAPS) $scratch_dir/eco_${mode}_swaps.tcl
  exec openroad -no_init -exit -threads 1 $flow_dir/be_eco_swap.tcl >@ stdout 2>@ stderr
  report_slack "ECO $mode after the Vt swaps"
}
set left [llength [violating_pins]]
puts "ECO $mode: [llength $pins] pins over a slew or capacitance limit after the route, [dict size $swaps] drivers swapped, $left pins left"
report_check_types -max_slew -max_capacitance -violators
