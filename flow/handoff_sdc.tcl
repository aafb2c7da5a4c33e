# Hand-off SDC of one mode at one corner, with port delays resolved on the final tree
source [file dirname [info script]]/be_setup.tcl
source $flow_dir/timing_figures.tcl

set mode $::env(BE_MODE)
set corner $::env(BE_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set figures_dir $::env(HANDOFF_FIGURES)
set project_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $shift_sdc}]
set source_name constraints/[file tail $project_sdc]
set output_name $design.$mode.$corner.sdc
file mkdir $handoff_dir $figures_dir

# Layout, as sign-off reads it
# The SPEF goes in before the SDC, so that at_mean_arrival picks its register
# from extracted delays.
read_db $build_dir/final/$design.odb
read_corners [list $corner]
read_spef -corner $corner $build_dir/final/$design.spef
set ::clock_tree_built 1

# Recording the constraints
# Every SDC command below is wrapped while the project's SDC is read. Each call
# is kept with its objects turned into names, so the copy reads without the
# variables, loops and sign-off procedures that built it.
namespace eval handoff {
  variable statements {}
  variable delays {}
  variable all_ports {}
}

set handoff_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_latency
  set_clock_uncertainty set_clock_groups set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout group_path
}

proc handoff::handle_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc handoff::object_type {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set types {}
  foreach item $word {
    set type [handle_type $item]
    if {$type eq ""} {
      return ""
    }
    dict set types $type 1
  }
  if {[dict size $types] != 1} {
    error "mixed object types in one argument: [dict keys $types]"
  }
  return [dict keys $types]
}

# Ports by bus: a whole bus is written as name[*]
proc handoff::port_patterns {names} {
  variable all_ports
  set buses {}
  set wanted {}
  foreach name $all_ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $name
    }
  }
  foreach name $names {
    dict set wanted $name 1
  }
  set patterns {}
  set done {}
  foreach name [lsort -dictionary $names] {
    if {[dict exists $done $name]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set members [dict get $buses $base]
      set whole 1
      foreach member $members {
        if {![dict exists $wanted $member]} {
          set whole 0
        }
      }
      if {$whole} {
        lappend patterns "$base\[*\]"
        foreach member $members {
          dict set done $member 1
        }
        continue
      }
    }
    lappend patterns $name
    dict set done $name 1
  }
  return $patterns
}

# Names in braces where Tcl would otherwise substitute
proc handoff::braced {names} {
  set text [join $names " "]
  if {[llength $names] == 1 && [regexp {^[\w./*]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc handoff::same_set {first second} {
  return [expr {[lsort -unique $first] eq [lsort -unique $second]}]
}

proc handoff::object_text {type word} {
  set names [lsort -unique [lmap item $word {get_full_name $item}]]
  switch $type {
    Port {
      set inputs [lmap port [all_inputs] {get_full_name $port}]
      set outputs [lmap port [all_outputs] {get_full_name $port}]
      if {[same_set $names $inputs]} {
        return {[all_inputs]}
      }
      if {[same_set $names $outputs]} {
        return {[all_outputs]}
      }
      return "\[get_ports [braced [port_patterns $names]]\]"
    }
    Clock {
      if {[same_set $names [lmap clock [all_clocks] {get_name $clock}]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [braced $names]\]"
    }
    LibertyCell {
      # By cell name in any library, as the project's SDC matches them.
      set cells [lsort -unique [lmap item $word {get_name $item}]]
      return "\[get_lib_cells [braced [lmap cell $cells {string cat */ $cell}]]\]"
    }
    Pin {
      return "\[get_pins [braced $names]\]"
    }
    Instance {
      return "\[get_cells [braced $names]\]"
    }
    Net {
      return "\[get_nets [braced $names]\]"
    }
  }
  error "no hand-off form for a $type object"
}

proc handoff::words_text {words} {
  set text {}
  foreach word $words {
    set type [object_type $word]
    if {$type ne ""} {
      lappend text [object_text $type $word]
    } elseif {[string match {-*} $word] || [string is double -strict $word] || [regexp {^[\w./*]+$} $word]} {
      lappend text $word
    } else {
      lappend text [list $word]
    }
  }
  return [join $text " "]
}

# A port delay with a reference pin is kept whole until the end, when its
# offset is read from the timed layout.
proc handoff::record {command words} {
  variable statements
  variable delays
  if {$command in {set_input_delay set_output_delay} && [lsearch -exact $words -reference_pin] >= 0} {
    set flags {}
    set clock ""
    set reference ""
    set rest $words
    while {[llength $rest] > 2} {
      set rest [lassign $rest word]
      switch -- $word {
        -clock {
          set rest [lassign $rest clock]
        }
        -reference_pin {
          set rest [lassign $rest reference]
        }
        -max - -min - -add_delay {
          lappend flags $word
        }
        default {
          error "$command: $word with -reference_pin has no hand-off form"
        }
      }
    }
    lassign $rest value ports
    set index [llength $delays]
    if {[handle_type $clock] ne ""} {
      set clock [get_name $clock]
    }
    lappend delays [list $command $clock $reference $flags $value $ports]
    lappend statements [list delay $index]
    return
  }
  lappend statements [list text "$command [words_text $words]"]
}

# OpenSTA reads the calling frames' text as lists to name the SDC line, so the
# wrappers build their calls with linsert rather than argument expansion.
proc handoff::call {command words} {
  record $command $words
  set call [linsert $words 0 ::handoff::original_$command]
  return [uplevel 2 $call]
}

foreach command $handoff_commands {
  rename ::$command ::handoff::original_$command
  proc ::$command {args} "::handoff::call $command \$args"
}

# Constraints without a hand-off form stop the run, so that none is lost.
set refused_commands {
  set_clock_sense set_sense set_clock_transition set_clock_gating_check set_data_check
  set_max_time_borrow set_min_pulse_width set_ideal_network set_ideal_latency set_ideal_transition
  set_drive set_fanout_load set_port_fanout_number set_logic_zero set_logic_one set_logic_dc
  set_resistance set_wire_load_model set_wire_load_mode set_operating_conditions set_min_capacitance
  set_max_area create_voltage_area set_voltage
}
set refused_present {}
foreach command $refused_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::handoff::refused_$command
    proc ::$command {args} "error {$command has no hand-off form in flow/handoff_sdc.tcl}"
    lappend refused_present $command
  }
}

# The SDC is read one whole command at a time, so that each recorded call
# keeps the comment lines written above its command.
set handoff::all_ports [lmap port [get_ports *] {get_full_name $port}]
set sdc_file [open $project_sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file

set blocks {}
set pending {}
set command ""
foreach line $sdc_lines {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      lappend pending ""
      continue
    }
    if {[string index [string trimleft $line] 0] eq "#"} {
      lappend pending $line
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} continue
  set handoff::statements {}
  if {[catch {uplevel #0 $command} message]} {
    puts "hand-off SDC: $project_sdc failed at: [string trim $command]"
    puts $::errorInfo
    exit 1
  }
  if {[llength $handoff::statements]} {
    lappend blocks [list $pending $handoff::statements]
    set pending {}
  }
  set command ""
}
if {$command ne ""} {
  error "$project_sdc ends inside a command"
}

foreach command $handoff_commands {
  rename ::$command {}
  rename ::handoff::original_$command ::$command
}
foreach command $refused_present {
  rename ::$command {}
  rename ::handoff::refused_$command ::$command
}

# Reference offsets
# OpenSTA times an input delay from the reference pin's clock arrival on the
# same side of the path (late for -max, early for -min), and an output delay
# the same way, with no reconvergence credit. The fixed delay is the budget
# plus that arrival for an input, and the budget less it for an output.
sta::worst_slack_cmd max
proc reference_arrival {pin clock side} {
  global corner
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    error "no $side arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

set references {}
foreach delay $handoff::delays {
  lassign $delay command clock pin
  dict set references $clock [get_full_name $pin] $pin
}
foreach clock [lsort [dict keys $references]] {
  if {[dict size [dict get $references $clock]] != 1} {
    error "$clock has port delays against more than one reference pin"
  }
}

proc delay_text {delay} {
  lassign $delay command clock pin flags value ports
  set sides {}
  foreach flag $flags {
    if {$flag in {-max -min}} {
      lappend sides [string range $flag 1 end]
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set extra [expr {"-add_delay" in $flags ? " -add_delay" : ""}]
  set lines {}
  foreach side $sides {
    set offset [reference_arrival $pin $clock $side]
    set fixed [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
    lappend lines [format "%s -clock %s%s -%s %.3f %s" $command $clock $extra $side $fixed \
      [handoff::object_text Port $ports]]
  }
  return [join $lines \n]
}

# Hand-off file
# The header names the sources by their paths in the repository and no
# date, so that the same layout gives the same bytes.
set text {}
lappend text "# Generated by flow/handoff_sdc.tcl from $source_name and the final layout at $corner; do not edit."
lappend text "# Port delays are fixed numbers for this layout's clock tree at $corner, in place of the project's"
lappend text "# at_mean_arrival reference pins. Units are ps and fF."
foreach clock [lsort [dict keys $references]] {
  dict for {name pin} [dict get $references $clock] {
    lappend text [format "#   %s: arrival at %s %.3f ps late, %.3f ps early" $clock $name \
      [reference_arrival $pin $clock max] [reference_arrival $pin $clock min]]
  }
}
lappend text "set_units -time ps -capacitance fF"
lappend text ""

foreach block $blocks {
  lassign $block comments statements
  while {[llength $comments] && [lindex $comments 0] eq "" && [lindex $text end] eq ""} {
    set comments [lrange $comments 1 end]
  }
  while {[llength $comments] && [lindex $comments end] eq ""} {
    set comments [lrange $comments 0 end-1]
  }
  lappend text {*}$comments
  foreach statement $statements {
    lassign $statement kind value
    if {$kind eq "text"} {
      lappend text $value
    } else {
      lappend text [delay_text [lindex $handoff::delays $value]]
    }
  }
}
set out [open $handoff_dir/$output_name w]
puts $out [join $text \n]
close $out
puts "hand-off SDC: $output_name, [llength $blocks] blocks, [llength $handoff::delays] port delays resolved"

# Figures of the project's own SDC on this session
write_timing_figures $figures_dir/$design.$mode.$corner.project.figures
report_slack "project $mode $corner"
