# Slack figures of a timed session, for comparing constraint sets and views
# Works in openroad and in sta. Times are in the library unit (ps).

proc figures_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end
  return [sta::redirect_string_end]
}

# Worst and total negative slack of every path group
# Each block of a -format end report starts with 'max_delay/setup group NAME'
# and lists one endpoint a line, slack second from the end before the flag.
proc figures_groups {side} {
  set worst {}
  set total {}
  foreach {pass options} [list worst {-group_path_count 1} total {-group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0}] {
    set group ""
    foreach line [split [figures_report -path_delay $side {*}$options] \n] {
      if {[regexp {^\S+ group (\S+)$} $line -> name]} {
        set group $name
        continue
      }
      if {$group eq "" || ![regexp {\s(-?[0-9.]+|INF|-INF) \((MET|VIOLATED)\)$} $line -> slack]} continue
      if {$pass eq "worst"} {
        if {![dict exists $worst $group]} {
          dict set worst $group $slack
        }
      } else {
        dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack}]
      }
    }
  }
  set lines {}
  foreach group [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    lappend lines [format "group %s %s wns %s tns %.3f" $side $group [dict get $worst $group] $tns]
  }
  return $lines
}

proc figures_value {object property} {
  set value [get_property $object $property]
  if {$value eq "" || [string is double -strict $value] == 0} {
    return INF
  }
  if {abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

# True when the pin's vertex has any timing edge out, such as a wire to a load
proc figures_loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      return 1
    }
  }
  return 0
}

# Port slack and output arrival, one line each
# Supply ports are left out, because the database has them and a netlist
# read by sta does not.
proc figures_ports {} {
  set lines {}
  set names {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output bidirect tristate}} {
      lappend names [get_full_name $port]
    }
  }
  foreach name [lsort $names] {
    set port [sta::get_port_pin [get_ports $name]]
    # An input that drives nothing reports minus its input delay as slack.
    if {[get_property [get_ports $name] direction] eq "input" && ![figures_loaded $port]} {
      lappend lines "port setup $name INF" "port hold $name INF"
      continue
    }
    lappend lines "port setup $name [figures_value $port slack_max]"
    lappend lines "port hold $name [figures_value $port slack_min]"
    if {[get_property [get_ports $name] direction] eq "output"} {
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend lines "port $property $name [figures_value $port $property]"
      }
    }
  }
  return $lines
}

proc write_timing_figures {path} {
  sta::worst_slack_cmd max
  set lines {}
  foreach side {max min} {
    lappend lines {*}[figures_groups $side]
  }
  lappend lines [format "total max tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "total min tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  lappend lines {*}[figures_ports]
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
  puts "timing figures: [llength $lines] lines in [file tail $path]"
}
