# Before the clock tree

# The platform estimates clock wires at 51 ohm/um. The trees route on M4
# across and M5 up and down, at about 20.
set_wire_rc -clock -layers {M4 M5}

# Macro clock pins
# The tree builder gives the SRAMs a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the clock net here, and cts_post.tcl
# hangs them on the register tree once it is built.
set ::dstc_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pins [lsort -unique [lmap lib_pin [get_lib_pins -filter "is_clock==1" */[$master getName]/*] {get_name $lib_pin}]]
  foreach pin_name $clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::dstc_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::dstc_macro_clock_pins] macro clock pins kept off the tree"
