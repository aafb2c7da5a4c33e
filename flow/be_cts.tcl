# Clock trees of core_clk and apb_clk, then functional timing repair at SS and FF
source [file dirname [info script]]/be_setup.tcl

set placed [expr {[info exists ::env(BE_PLACED)] ? $::env(BE_PLACED) : "$build_dir/3_4_place.odb"}]
read_db $placed
read_corners {SS FF}
read_constraints $::env(SDC_FUNC) 0
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $build_dir/reports
source $flow_dir/scan_order.tcl

# Centre of an instance, in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_center_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set units [$block getDbUnitsPerMicron]

# A buffer fed from a clock net, driving a new clock net of its own
proc clock_buffer {master feed inst_name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# Clock gates beside their registers
# A gate far from its registers gets a deeper subtree than its neighbours,
# which CTS did not balance out (on 1.0 the forward stage gates sat 40 to 44
# um from their registers and came out about 30 ps early). A gate moves onto
# the centroid of its registers when it is more than 10 um away, its
# registers span no more than 60 um (a wider domain keeps its wide subtree
# wherever the gate is), and its enable has at least 300 ps of setup. The
# move comes before the port buffers, so the scan_en tree reaches the gate
# where it ends up.
set gate_reach [expr {10 * $units}]
set gate_span [expr {60 * $units}]
set moved_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  lassign [centroid $sinks] x y
  lassign [inst_center $inst] gate_x gate_y
  set distance [expr {hypot($gate_x - $x, $gate_y - $y)}]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [inst_center $sink] sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set enable [get_pins [$inst getName]/ENA]
  set enable_slack [expr {[get_property $enable slack_max] * 1.0}]
  if {$distance <= $gate_reach || $span > $gate_span || $enable_slack < 300} continue
  place_center_at $inst $x $y
  lappend moved_gates [list $inst $enable $enable_slack]
  puts [format "clock gate %s moved %.1f um onto its %d registers (span %.1f um, enable slack %.1f ps)" \
    [$inst getName] [expr {$distance / $units}] [llength $sinks] [expr {$span / $units}] $enable_slack]
}
puts "clock gates moved: [llength $moved_gates]"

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
# slew at TT came out at 61.7 ps against 60 allowed. A first stage is a flop
# that a reset port reaches (presetn reaches one on each clock), and its only
# load is the second stage. The reset ports carry budgets that ignore clock
# latency, so each first stage moves onto its second stage before the tree is
# built.
foreach port {rst_n presetn} {
  set first_stages [get_cells -of_objects [get_pins -filter "lib_pin_name == D" [get_fanout -from [get_ports $port] -endpoints_only]]]
  if {[llength $first_stages] == 0} {
    error "$port reaches no flop, expected synchronizer first stages"
  }
  foreach first_stage $first_stages {
    set first_inst [$block findInst [get_full_name $first_stage]]
    if {![synchronizer_first_stage $first_inst]} {
      error "$port reaches [get_full_name $first_stage], which is not a synchronizer first stage"
    }
    set output [get_pins -of_objects $first_stage -filter "direction == output"]
    set second_stages [get_cells -of_objects [get_pins -filter "lib_pin_name == D" [get_fanout -from $output -endpoints_only]]]
    if {[llength $second_stages] != 1} {
      error "[get_full_name $first_stage] reaches [llength $second_stages] flops, expected one second stage"
    }
    set second_inst [$block findInst [get_full_name $second_stages]]
    $first_inst setLocation {*}[$second_inst getLocation]
    puts "$port: [$first_inst getName] moved onto [$second_inst getName]"
  }
}

# Free registers behind roots of their own
# CTS gives each gate a subtree below one gate tree, but it forks the
# registers on the port net to a branch of their own, held back by a delay
# chain at the port, so no path between a free and a gated register shares a
# clock buffer. Each cluster of free core_clk registers (at most 40 within 30
# um) gets a BUFx12 at its centroid, which CTS then treats like a gate. A
# cluster below four registers joins its nearest neighbour, because CTS builds
# no tree for a single sink, and a synchronizer's first stage joins the
# cluster of its second.
proc free_clusters {flops limit span} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] <= $limit && $width <= $span && $height <= $span} {
    return [list $flops]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [lindex [inst_center $flop] $axis]]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [free_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [free_clusters [lrange $sorted $half end] $limit $span]]
}

set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![is_spare [$iterm getInst]]} {
    lappend free_flops [$iterm getInst]
  }
}
set clusters [free_clusters $free_flops 40 [expr {30 * $units}]]

# Small clusters into their nearest neighbour
while {1} {
  set smallest -1
  set index 0
  foreach cluster $clusters {
    if {[llength $cluster] < 4 && ($smallest < 0 || [llength $cluster] < [llength [lindex $clusters $smallest]])} {
      set smallest $index
    }
    incr index
  }
  if {$smallest < 0 || [llength $clusters] < 2} break
  lassign [centroid [lindex $clusters $smallest]] x y
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach cluster $clusters {
    if {$index != $smallest} {
      lassign [centroid $cluster] other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    incr index
  }
  lset clusters $nearest [concat [lindex $clusters $nearest] [lindex $clusters $smallest]]
  set clusters [lreplace $clusters $smallest $smallest]
}

# Synchronizer stages in one cluster
set cluster_of {}
set index 0
foreach cluster $clusters {
  foreach flop $cluster {
    dict set cluster_of [$flop getName] $index
  }
  incr index
}
foreach flop $free_flops {
  if {![synchronizer_first_stage $flop]} continue
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [[$flop findITerm Q] getNet]
  }
  foreach iterm [$output getITerms] {
    set next [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [dict exists $cluster_of [$next getName]]} {
      set from [dict get $cluster_of [$flop getName]]
      set to [dict get $cluster_of [$next getName]]
      if {$from != $to} {
        set members [lindex $clusters $from]
        lset clusters $from [lsearch -all -inline -not -exact $members $flop]
        lset clusters $to [concat [lindex $clusters $to] [list $flop]]
        dict set cluster_of [$flop getName] $to
        puts "synchronizer [$flop getName] joins the cluster of [$next getName]"
      }
    }
  }
}

set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_index 0
foreach cluster $clusters {
  if {[llength $cluster] == 0} continue
  lassign [clock_buffer $root_master $clock_net "clk_free_root_$root_index" "clk_free_$root_index"] root root_net
  foreach flop $cluster {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
  }
  lassign [centroid $cluster] x y
  place_center_at $root $x $y
  puts "free root clk_free_root_$root_index: [llength $cluster] registers"
  incr root_index
}
puts "free core_clk registers: [llength $free_flops] behind $root_index roots"

# SRAM clocks as sinks of the tree
# Each macro gets a BUFx12 beside its clock pins before the tree is built, so
# CTS treats it like a gate and the SRAM clock shares the trunk with the
# registers that drive it. On 1.0 the macros hung on the free-register
# branch, 25.7 ps after the register mean at SS, and shared nothing with
# the gated domains (33.6 ps of net skew into their inputs at FF).
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    lappend clock_pins [get_property $pin lib_pin_name]
  }
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_pins} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 0} continue
  set feed [[lindex $iterms 0] getNet]
  lassign [clock_buffer $macro_buffer $feed "macro_clkbuf_$macro_count" "macro_clknet_$macro_count"] buffer net
  foreach iterm $iterms {
    if {[$iterm getNet] ne $feed} {
      error "[$inst getName]: clock pins on two nets"
    }
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set macro_box [$inst getBBox]
  set clearance [expr {3 * $units}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_count
}
puts "SRAM clock buffers: $macro_count"

set_placement_padding -global -left 0 -right 0
detailed_placement
foreach entry $moved_gates {
  lassign $entry inst enable before
  puts [format "moved gate %s: enable slack %.1f ps before, %.1f ps after legalizing" [$inst getName] $before \
    [get_property $enable slack_max]]
}

# Tree
# Every load of the clk net is now a gate or a root buffer, so CTS builds one
# gate-level tree for all of them and a subtree under each. Its latency
# balancer is off, because the flow balances the domains below.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf clock buffers sized to their registers
# CTS builds every level from BUFx8 and BUFx12, so a leaf buffer that clocks
# eight registers is as large as the trunk, and the leaves switch most of the
# tree's buffer power. Each leaf buffer takes the smallest of BUFx4 and
# BUFx6f that keeps its registers' clock pins within the slew limit at SS,
# and keeps its master where neither does. Balancing below measures the
# result.
set leaf_slew_limit_ps 45.0
set leaf_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set leaf_sizes {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} continue
  set registers 1
  foreach load $loads {
    if {![string match SDFH* [[$load getMaster] getName]] || [is_spare $load]} {
      set registers 0
      break
    }
  }
  if {!$registers} continue
  set original [$inst getMaster]
  set sized 0
  foreach name $leaf_masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property [get_pins [$load getName]/CLK] slew_max])}]
    }
    if {$worst <= $leaf_slew_limit_ps} {
      set sized 1
      break
    }
  }
  if {!$sized} {
    $inst swapMaster $original
  }
  dict incr leaf_sizes [[$inst getMaster] getName]
}
if {[dict size $leaf_sizes] == 0} {
  error "no leaf clock buffers found"
}
estimate_parasitics -placement
puts "leaf clock buffers: $leaf_sizes"

# Domains balanced by measurement
# With CTS's latency balancer off, the tree reaches every gate, root and SRAM
# buffer within about 10 ps (225 to 235 ps at SS on the first trial without
# it), and each domain's latency is then its own subtree's, 282 to 350 ps at
# SS. The balancer's delay cells had left 1.0's domains 48.6 ps apart. Here
# a domain whose registers arrive early on average gets BUFx2 cells, one a
# pass, until it is within 8.5 ps of the target (half of what one cell adds
# at SS). The target is the latest domain's mean less 12 ps before the first
# pass, which keeps the mean latency within 1.0's. The SRAM buffers aim 25 ps
# before the target, the early SRAM clock of the clock change (an estimate,
# since the macros have a typical-only model).
set balance_tolerance_ps 8.5
set macro_early_ps 25.0
set balance_below_latest_ps 12.0
set balance_passes 6
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# {driver mean} of SS mid-point latencies over each domain's registers, and
# over the SRAM clock pins behind each SRAM buffer
proc domain_latencies {} {
  set block [ord::get_db_block]
  set found {}
  set drivers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "core_clk"} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners SS]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      set key [$net getName]
      if {![dict exists $drivers $key]} {
        dict set drivers $key [scan_order::domain_driver $net]
      }
      set driver [dict get $drivers $key]
      if {$driver eq "NULL"} continue
      dict lappend found [$driver getName] [expr {[dict get $corners SS] * 1e12}]
    }
  }
  foreach name [::clock_arrival::macros] {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      }
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        set driver [scan_order::domain_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
        if {$driver eq "NULL"} continue
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
          dict lappend found [$driver getName] [expr {[dict get $corners SS] * 1e12}]
        }
      }
    }
  }
  set means {}
  dict for {name times} $found {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Mid-point clock arrival at SS in ps, as sign-off measures it
proc arrival_ss {pin} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners SS]} {
      return [expr {[dict get $corners SS] * 1e12}]
    }
  }
  error "no SS clock arrival at [get_full_name $pin]"
}

# Delay cells of a domain
# A clock gate's cells go behind it, between GCLK and its subtree, where they
# switch only while the gate is open (1% to 75% of cycles on the workload).
# That takes their delay out of the gate's own enable check, so a gate gets
# them behind only where its enable has the slack for it, and in front of its
# CLK input otherwise, like a root or an SRAM buffer. The cell nearest the
# driver is the domain's own, which the later passes size or take out.
proc is_behind {inst} {
  return [dict exists $::behind_gates [$inst getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc own_delay_cell {driver} {
  if {[is_behind $driver]} {
    set loads [clock_loads [[$driver findITerm GCLK] getNet]]
    if {[llength $loads] == 1 && [string match clk_balance_* [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
    return ""
  }
  set net [[clock_input $driver] getNet]
  set cell [[driver_term $net] getInst]
  if {[string match clk_balance_* [$cell getName]] && [llength [clock_loads $net]] == 1} {
    return $cell
  }
  return ""
}

proc add_delay_cell {driver master index} {
  set block [ord::get_db_block]
  if {[is_behind $driver]} {
    set output [$driver findITerm GCLK]
    set subtree [$output getNet]
    set net [odb::dbNet_create $block "clk_balance_net_$index"]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    set buffer [odb::dbInst_create $block $master "clk_balance_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $subtree
  } else {
    set input [clock_input $driver]
    set feed [$input getNet]
    $input disconnect
    lassign [clock_buffer $master $feed "clk_balance_$index" "clk_balance_net_$index"] buffer net
    $input connect $net
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_delay_cell {driver cell} {
  set feed [[$cell findITerm A] getNet]
  set load [[$cell findITerm Y] getNet]
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  odb::dbInst_destroy $cell
  if {[is_behind $driver]} {
    set output [$driver findITerm GCLK]
    $output disconnect
    odb::dbNet_destroy $feed
    $output connect $load
  } else {
    set input [clock_input $driver]
    $input disconnect
    odb::dbNet_destroy $load
    $input connect $feed
  }
}

# Clock buffers and domain drivers on a net, and the domains below each buffer
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc domains_below {inst} {
  if {[scan_order::is_domain_driver $inst]} {
    return [list [$inst getName]]
  }
  set found {}
  foreach load [clock_loads [[$inst findITerm Y] getNet]] {
    lappend found {*}[domains_below $load]
  }
  return $found
}

# Delay cells in front of the domain drivers below a net
# Cells in front of shared tree buffers were tried and moved some domains by
# more than one step, so every domain gets cells of its own.
proc place_delays {net deficits step tolerance master} {
  upvar #0 balance_index index
  set added 0
  foreach load [clock_loads $net] {
    set below [domains_below $load]
    if {[llength $below] == 0} continue
    set least 1e9
    foreach name $below {
      if {[dict exists $deficits $name]} {
        set least [expr {min($least, [dict get $deficits $name])}]
      } else {
        set least -1e9
      }
    }
    if {$least > $tolerance && [scan_order::is_domain_driver $load]} {
      add_delay_cell $load $master $index
      incr index
      incr added
      foreach name $below {
        dict set deficits $name [expr {[dict get $deficits $name] - $step}]
      }
    }
    if {![scan_order::is_domain_driver $load]} {
      incr added [place_delays [[$load findITerm Y] getNet] $deficits $step $tolerance $master]
    }
  }
  return $added
}

# The enable slack is read with the port budgets of the built tree, since
# an enable fed from a port (out_ready into u_egress.u_load_gate) read 36 ps
# less there than with the budgets before the tree.
read_constraints $::env(SDC_FUNC) 1
estimate_parasitics -placement
set behind_slack_ps 150.0
set behind_gates {}
set gate_count 0
set least_behind 1e9
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  set enable_slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$enable_slack >= $behind_slack_ps} {
    dict set behind_gates [$inst getName] 1
    set least_behind [expr {min($least_behind, $enable_slack)}]
  } else {
    puts [format "delay cells in front of %s: enable slack %.1f ps" [$inst getName] $enable_slack]
  }
}
puts [format "delay cells behind %d of %d clock gates, least enable slack among them %.1f ps" \
  [dict size $behind_gates] $gate_count $least_behind]

set balance_index 0
set balance_step_ps 17.0
set clock_root_net [[$block findBTerm clk] getNet]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set means [domain_latencies]
  set latest -1e9
  set earliest 1e9
  dict for {name mean} $means {
    if {[string match macro_clkbuf_* $name]} continue
    set latest [expr {max($latest, $mean)}]
    set earliest [expr {min($earliest, $mean)}]
  }
  if {$pass == 1} {
    set target [expr {$latest - $balance_below_latest_ps}]
  }
  puts [format "balance pass %d: domain means %.1f to %.1f ps at SS, target %.1f ps" $pass $earliest $latest $target]
  set deficits {}
  dict for {name mean} $means {
    set goal [expr {[string match macro_clkbuf_* $name] ? $target - $macro_early_ps : $target}]
    dict set deficits $name [expr {$goal - $mean}]
  }
  set added [place_delays $clock_root_net $deficits $balance_step_ps $balance_tolerance_ps $balance_master]
  puts "balance pass $pass: $added delay cells added"
  if {$added == 0} break
  estimate_parasitics -placement
}
# Late domains trimmed
# A cell in front of a shared buffer can move a domain by more than one step,
# so a domain left late by more than the tolerance loses the cell right in
# front of its own driver, where it has one and where taking out that cell's
# own delay leaves the domain inside the tolerance.
set removed 0
dict for {name mean} [domain_latencies] {
  set goal [expr {[string match macro_clkbuf_* $name] ? $target - $macro_early_ps : $target}]
  if {$mean <= $goal + $balance_tolerance_ps} continue
  set driver [$block findInst $name]
  set cell [own_delay_cell $driver]
  if {$cell eq ""} continue
  set cell_delay [expr {[arrival_ss [get_pins [$cell getName]/Y]] - [arrival_ss [get_pins [$cell getName]/A]]}]
  if {$mean - $cell_delay < $goal - $balance_tolerance_ps} continue
  remove_delay_cell $driver $cell
  incr removed
}
puts "balance trim: $removed delay cells removed"
estimate_parasitics -placement

# Delay cells sized to the goal
# A BUFx2 adds 17 ps at SS on average, but up to 26 ps in front of a gate
# with a heavy subtree, so some domains end a whole step from their goal. The
# cell right in front of each domain driver then takes whichever of four
# masters leaves the domain mean nearest the goal, and a domain without one
# that sits more than 4 ps early gets one where that helps. A pin property
# query brings the clock arrivals up to date far faster than a full update.
proc domain_clock_pins {driver} {
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$driver findITerm $output] getNet]]
  set pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc domain_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    get_property $pin arrival_max_rise
    set sum [expr {$sum + [arrival_ss $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set trim_early_ps 4.0
set sized_cells 0
set added_cells 0
dict for {name mean} [domain_latencies] {
  set goal [expr {[string match macro_clkbuf_* $name] ? $target - $macro_early_ps : $target}]
  set driver [$block findInst $name]
  set cell [own_delay_cell $driver]
  set own [expr {$cell ne ""}]
  if {!$own && $mean > $goal - $trim_early_ps} continue
  set pins [domain_clock_pins $driver]
  set best_master ""
  set best_error [expr {abs([domain_mean $pins] - $goal)}]
  if {!$own} {
    add_delay_cell $driver [[ord::get_db] findMaster [lindex $trim_masters 0]] $balance_index
    incr balance_index
    set cell [own_delay_cell $driver]
    estimate_parasitics -placement
  } else {
    set best_master [[$cell getMaster] getName]
  }
  set original $best_master
  foreach master $trim_masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([domain_mean $pins] - $goal)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  if {$best_master ne ""} {
    $cell swapMaster [[ord::get_db] findMaster $best_master]
    if {$own && $best_master ne $original} {
      incr sized_cells
    } elseif {!$own} {
      incr added_cells
    }
  } else {
    remove_delay_cell $driver $cell
  }
}
puts "balance sizing: $sized_cells delay cells sized, $added_cells added"
estimate_parasitics -placement


set means [domain_latencies]
foreach name [lsort [dict keys $means]] {
  puts [format "domain %s: %.1f ps at SS" $name [dict get $means $name]]
}

report_clock_skew -setup
report_macro_clocks
report_port_registers

write_db $scratch_dir/4_1_tree.odb
if {[info exists ::env(BE_TREE_ONLY)]} {
  exit
}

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
#
# Setup is repaired to 20 ps, here and at global route, so that the routed
# layout meets the ECO stage's 22 ps trigger without a repair round. 1.0
# repaired to 0 ps and read 11.2 ps after extraction, 11 ps above its global
# route estimate.
tighten_scan_input_hold
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_hold 15 -max_buffer_percent 40 -verbose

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
