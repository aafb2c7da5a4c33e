# Clock trees of core_clk and apb_clk, then functional timing repair at SS and FF
source [file dirname [info script]]/be_setup.tcl

set placed [expr {[info exists ::env(BE_PLACED)] ? $::env(BE_PLACED) : "$build_dir/3_3_place.odb"}]
read_db $placed
read_corners {SS FF}
read_constraints $::env(SDC_FUNC) 0
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $build_dir/reports

# Port buffers
# Every switching port needs a buffer of its own. Without one, a scan input
# drives its first SI pin straight from the pin, and hold repair cannot reach it.
#
# buffer_ports skips an input under case analysis, and repair_design leaves
# its net alone, so scan_en drove all 7,406 SE pins from the port (8.8 pF and
# a 198 ns slew on the first routed layout). The constant is lifted here so
# that scan_en gets its port buffer and a buffer tree, and set again after.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
report_net -digits 1 scan_en

# Reset synchronizers' first stages beside their second stages
# The placer pulls a first stage to its reset pin on the south edge, and the
# core one sat about 55 um from the rest of its clock leaf, where its clock
# slew at TT came out at 61.7 ps against 60 allowed. A first stage is the one
# flop that a reset port reaches, and its only load is the second stage. The
# reset ports carry budgets that ignore clock latency, so each first stage
# moves onto its second stage before the tree is built.
foreach port {rst_n presetn} {
  set first_stages [get_cells -of_objects [get_pins -filter "lib_pin_name == D" [get_fanout -from [get_ports $port] -endpoints_only]]]
  if {[llength $first_stages] != 1} {
    error "$port reaches [llength $first_stages] flops, expected one synchronizer first stage"
  }
  set output [get_pins -of_objects $first_stages -filter "direction == output"]
  set second_stages [get_cells -of_objects [get_pins -filter "lib_pin_name == D" [get_fanout -from $output -endpoints_only]]]
  if {[llength $second_stages] != 1} {
    error "[get_full_name $first_stages] reaches [llength $second_stages] flops, expected one second stage"
  }
  set first_stage [$block findInst [get_full_name $first_stages]]
  set second_stage [$block findInst [get_full_name $second_stages]]
  $first_stage setLocation {*}[$second_stage getLocation]
  puts "$port: [$first_stage getName] moved onto [$second_stage getName]"
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# Macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before their flops. They are taken off before the tree is
# built and hung on the nearest register leaf of their own clock after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    lappend clock_pins [get_property $pin lib_pin_name]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Macro clock pins back on the register tree
# Each macro gets a BUFx12 of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf buffer, so it sits at the depth of
# a leaf. A fakeram clock pin loads 25 fF, and at the end of a 40 um leaf
# wire it arrived 80 ps late. Feeding it one level higher still slowed that
# upper net enough to push other registers 80 ps off the mean.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* $master_name]} {
        set clocks_flop 1
      }
    }
    if {$clocks_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pins_by_macro {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}
dict for {macro_name entries} $pins_by_macro {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [register_leaves $root_name] {
    set term [driver_term $leaf]
    if {$term eq "NULL"} continue
    set driver [$term getInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no buffered register leaf of $root_name for $macro_name"
  }
  set feed [[$best findITerm A] getNet]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_$index"]
  set net [odb::dbNet_create $block "macro_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set macro_box [[$iterm getInst] getBBox]
  set clearance [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: buffer %s fed from %s, nearest leaf driver %s" $macro_name [$buffer getName] \
    [$feed getName] [$best getName]]
}

write_db $scratch_dir/4_1_tree.odb

# Constraints again with the tree in place
# The port delays now count from the register nearest the mean arrival.
read_constraints $::env(SDC_FUNC) 1
estimate_parasitics -placement

# Scan chains in clock-leaf order
# The chains were stitched by location before the tree existed, and most of
# their hops then joined two leaves. Ordering them leaf by leaf cut those hops
# from 5,973 to 1,508 and the functional hold cells from 6,089 to 2,372.
# The chain ends are port registers, so each chain starts and ends on a leaf
# within 15 ps of the mean at SS where one is near the south end.
source $flow_dir/scan_order.tcl
scan_order::reorder $scan_chains SS
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_port_registers
report_slack "after tree"

# Repair at SS and FF
# Hold is repaired to 15 ps here and to 16 ps on global-route parasitics, so
# that sign-off reads at least 10 ps after extraction. That leaves the chip's
# flat timing the 4 to 6 ps that it reads worse inside a block, and covers the
# 4.4 ps that the second routed layout lost at FF from the global-route
# estimate to the extracted wires. A chain hop inside one clock leaf has 13 to
# 20 ps of hold slack at FF by itself, so the margin costs delay cells on the
# hops below 15 ps. The fakeram inputs carry 50 ps of hold at every corner.
tighten_scan_input_hold
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_port_registers
report_slack "after repair"
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/cts_worst_path.txt
report_design_area

write_db $build_dir/4_1_cts.odb
