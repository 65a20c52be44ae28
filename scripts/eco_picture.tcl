# Picture of an ECO's routed database, its new cells highlighted
read_db $::env(DSTC_CHECKED_ODB)

set stream [open $::env(DSTC_ECO_CELLS)]
set names {}
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [lindex $line 0]
  }
}
close $stream

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width 1800 $::env(DSTC_PICTURE)
} false
if {![file exists $::env(DSTC_PICTURE)]} {
  puts "ECO picture: $::env(DSTC_PICTURE) was not written"
  exit 1
}
puts "ECO picture: [llength $names] new cells highlighted"
exit
