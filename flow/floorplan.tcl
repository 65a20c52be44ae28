# Die and core sized from the netlist

# Approved cells only
# The stock step runs repair_timing with Vt swaps after this hook (REMOVE_ABC_BUFFERS
# is 0) and sets no don't-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

# Utilization is the specification's: standard-cell area over the core area
# less the macros. Flops are counted at the size of their scan twins, which
# scan_replace.tcl swaps in after this step.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}${drive}_${vt}]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core height from the utilization, but never below the macro stack in the
# east: the attribute macros on the south edge, the 128x64 RAMs on the north
# edge and a 14 um strip of rows between them.
set utilization [expr {$::env(DSTC_UTILIZATION) / 100.0}]
set aspect $::env(DSTC_ASPECT)
set core_area [expr {$cell_area / $utilization + $macro_area}]
set attribute_height [expr {[[$db findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set ram_height [expr {[[$db findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set macro_stack [expr {$attribute_height + $ram_height + 14.0}]

# The height is a whole number of row pairs (0.54 um) and of M4 tracks
# (0.048 um), so that macros flush with the north edge have their pins on
# tracks. The width then gives the utilization, and the side margins, on the
# 0.108 um grid of sites and M1 and M3 tracks, make the die 1.5:1. Where the
# macro stack sets the height, the width follows the aspect instead.
# The die width is fixed by the aspect first. Where the core is an odd number
# of columns narrower, the east margin takes the extra column, so that the
# die never grows past the outline's area.
set height_step 4.32
set column 0.108
set margin_y 2.16
set core_height [expr {max(sqrt($core_area / $aspect), $macro_stack)}]
set core_height [expr {$height_step * ceil($core_height / $height_step)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set narrowest [expr {$aspect * ($die_height - $height_step) - 2 * $margin_y}]
set core_width [expr {$column * round(max($core_area / $core_height, $narrowest) / $column)}]
set die_width [expr {$column * floor($aspect * $die_height / $column + 1e-6)}]
set margin_x [expr {$column * floor(($die_width - $core_width) / 2 / $column + 1e-6)}]
if {$margin_x < $margin_y} {
  error "floorplan: side margin $margin_x um is below $margin_y um"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set planned [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_width / $die_height}] $planned]
