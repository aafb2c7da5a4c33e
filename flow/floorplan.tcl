# Outline, rows and tracks sized from the scan netlist
source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_1_scan.odb
read_libraries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size for 50% starting utilization and a die of 1.6:1
# The core height is a multiple of 2.16 um, which is a whole number of rows
# (0.27) and of M4 pitches (0.048), so macros flush with either edge keep
# their M4 pins on the tracks. The height is rounded up and the west and east
# margins absorb the rest of the aspect ratio.
set utilization 0.50
set aspect 1.6
set margin 2.16
set height_step 2.16
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set side_margin [expr {max($margin, ($aspect * $die_height - $core_width) / 2)}]
set side_margin [expr {round($side_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $side_margin}]
puts [format "floorplan: derived from this netlist: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# Outline fixed at RTL freeze
# The derivation above gave this outline from the frozen netlist. A later
# netlist keeps it, so that the die that chip integration places and the
# pin and macro positions stay where they are.
set core_width 195.102
set core_height 123.120
set side_margin 4.374
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, die aspect %.3f, side margins %.3f um" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] $side_margin]
puts [format "floorplan: starting utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build_dir/2_2_floorplan.odb
