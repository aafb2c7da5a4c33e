# Hold repair of the scan shift paths at SS and FF
source [file dirname [info script]]/be_setup.tcl

read_db $build_dir/4_1_cts.odb
read_corners {SS FF}
read_constraints $shift_sdc 1

time_shift_through_gates
tighten_scan_input_hold
estimate_parasitics -placement

report_slack "shift before repair"
repair_hold 15 -verbose

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack "shift after repair"
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/shift_hold_endpoints.txt
report_design_area

write_db $build_dir/4_2_shift.odb
