# Macro placement from the data flow

# Every macro has its pins on its west edge in R0. The attribute pair faces
# across the filter channel, the output FIFO faces the east attribute macro,
# and the four 128x64 RAMs sit on the north edge above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Output FIFO banks on the east edge, even bank south
# The banks are 2.16 um (eight rows) apart. Stacked edge to edge, the
# detailed router left an M4 spacing violation between the odd bank's lowest
# pin and the even bank's top edge.
set fifo_channel 10.0
set fifo_bank_gap 2.16
set fifo_banks [macros_of fakeram_256x64]
set fifo_x [expr {$core_ux - [macro_width [lindex $fifo_banks 0]]}]
set y $core_ly
foreach bank $fifo_banks {
  place $bank $fifo_x $y R0
  set y [expr {$y + [macro_height $bank] + $fifo_bank_gap}]
}

# Attribute macros flush south, Port-ID[15] = 0 to the west and mirrored
set attribute_channel 15.0
lassign [macros_of fakeram7_256x256] attribute_west attribute_east
set attribute_east_x [expr {$fifo_x - $fifo_channel - [macro_width $attribute_east]}]
set attribute_west_x [expr {$attribute_east_x - $attribute_channel - [macro_width $attribute_west]}]
place $attribute_east $attribute_east_x $core_ly R0
place $attribute_west $attribute_west_x $core_ly MY

# 128x64 RAMs flush north over the east row, from east to west: BWmap queue,
# PLOAM mailbox, then the two AES key RAMs
set rams [macros_of fakeram7_128x64]
set ordered {}
foreach pattern {*bwmap* *ploam* *aes*} {
  foreach name [lsearch -all -inline $rams $pattern] {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
}
foreach name $rams {
  if {$name ni $ordered} {
    lappend ordered $name
  }
}
set ram_width [macro_width [lindex $ordered 0]]
set ram_gap [expr {($core_ux - $attribute_west_x - [llength $ordered] * $ram_width) / ([llength $ordered] - 1)}]
set x [expr {$core_ux - $ram_width}]
foreach name $ordered {
  place $name $x [expr {$core_uy - [macro_height $name]}] R0
  set x [expr {$x - $ram_width - $ram_gap}]
}

# Codeword buffer flush south in the decoder's rows, pins facing east to the
# Chien and Forney stage that reads it
set codeword_buffer [lindex [macros_of fakeregfile_128x64] 0]
set codeword_x [expr {$core_lx + 0.4 * ($attribute_west_x - $core_lx)}]
place $codeword_buffer $codeword_x $core_ly MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
}
