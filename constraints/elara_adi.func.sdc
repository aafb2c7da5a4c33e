# Elara-ADI functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# The tester holds scan_en low in functional operation, so the shift paths and
# the clock gates' test enables are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they carry 10% in place of 5%
# at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ingress, west
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
set_input_delay {*}$core_outside -max 560 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 560 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Router port, east
# The router's arbitration is unregistered on both sides of the link, so only
# 440 ps of the cycle are left inside the block.
set router_inputs [get_ports -filter "direction == input" out_*]
set router_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core_outside -max 810 $router_inputs
set_input_delay {*}$core_outside -min 0 $router_inputs
set_output_delay {*}$core_outside -max 810 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# APB, north
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Chain 15 holds the apb_clk flops and the other fifteen the core_clk flops, so
# each scan port takes the clock of its own chain. The tester uses these ports
# only in shift, but the chain ends are still timed here: they keep the shift
# mode's share of the period (40%), which is 500 ps of core_clk.
set apb_chain 15
set apb_scan_inputs [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_outputs [get_ports "scan_out\[$apb_chain\]"]
set core_scan_inputs {}
foreach port [get_ports -filter "direction == input" scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$apb_chain\]"} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports -filter "direction == output" scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$apb_chain\]"} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs

# Crossings between core_clk and apb_clk
# Every crossing ends on a two-flop synchronizer or on held data that is stable
# for at least 10 ns before it is sampled. One core period keeps the skew
# between the bits of a held word well inside that.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous crossing, so a hold check between the clocks means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same bound from apb_clk to core_clk: ENABLE and the toggles end on elara_sync,
# and SETUP is sampled only after ENABLE has crossed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous crossing, so a hold check between the clocks means nothing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Asynchronous resets
# rst_n ends on an elara_reset_sync on clk, and presetn on one on each clock.
# One core period bounds the wire to the synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets have no clock outside the block, so there is no hold to meet.
set_false_path -hold -from [get_ports {rst_n presetn}]
