# Final database, DEF, netlists and extracted parasitics
source [file dirname [info script]]/be_setup.tcl

read_db [expr {[info exists ::env(BE_FINISH_INPUT)] ? $::env(BE_FINISH_INPUT) : "$build_dir/5_3_fill.odb"}]
read_corners {SS FF}
read_constraints $::env(SDC_FUNC) 1

set final_dir $build_dir/final
file mkdir $final_dir

global_connect
write_db $build_dir/6_final.odb
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/$design.v
write_verilog $final_dir/${design}_physical.v

# Extraction
# The trimmed rules hold one process corner, so one SPEF serves SS, TT and
# FF. It is written after the database and the DEF, because extraction drops
# the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$design.spef
}

report_slack "final func"
report_clock_skew -setup
report_clock_skew -hold
report_port_registers
report_cell_usage
report_design_area
