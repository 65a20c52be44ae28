# Test change for the ECO window route: a buffer on each of the first NBUF
# nets with three pins or more, placed in the fill site nearest to its first
# sink, which it then drives. The changed nets lose their wires.
read_db $::env(TEST_INPUT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set changed {}
set count 0
foreach net [$block getNets] {
  if {$count >= $::env(TEST_BUFFERS)} {
    break
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength [$net getITerms]] < 3} {
    continue
  }
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]]}]
    if {$fill && [[$inst getMaster] getWidth] >= [$master getWidth]} {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
  }
  if {$best eq ""} {
    error "ECO window test: no fill site left for buffer $count"
  }
  lassign [$best getLocation] fx fy
  set orient [$best getOrient]
  odb::dbInst_destroy $best
  set buffer [odb::dbInst_create $block $master eco_test_buffer$count]
  $buffer setOrient $orient
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco_test_net$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  [lindex $sinks 0] disconnect
  [lindex $sinks 0] connect $new_net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  foreach changed_net [list $net $new_net] {
    if {[$changed_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed_net getWire]
    }
  }
  lappend changed [$net getName] [$new_net getName]
  incr count
}
puts "ECO window test: $count buffers, [llength $changed] changed nets"
write_db $::env(TEST_OUTPUT_ODB)
set stream [open $::env(TEST_OUTPUT_ODB).nets w]
puts $stream [join $changed "\n"]
close $stream
