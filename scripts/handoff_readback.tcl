# Read a hand-off Liberty model back and hold its pins to the pinout

set liberty $::env(LIBERTY)
read_liberty $liberty
set cells [get_lib_cells -quiet */ossining_chip]
if {[llength $cells] != 1} {
  error "$liberty holds [llength $cells] cells named ossining_chip"
}

# Ports of the pinout; write_timing_model gives supply ports as inputs
set expected {}
set pinout [open $::env(PINOUT)]
while {[gets $pinout line] >= 0} {
  if {[string match #* $line] || [string match pad,* $line]} {
    continue
  }
  lassign [lrange [split $line ,] 6 7] signal direction
  switch $direction {
    power - ground { set direction input }
    "tri-state output" { set direction output }
  }
  dict set expected $signal $direction
}
close $pinout

set failures {}
set found {}
foreach pin [get_lib_pins */ossining_chip/*] {
  set name [get_name $pin]
  if {[string match *\[* $name] || [dict exists $expected $name]} {
    dict set found $name [get_property $pin direction]
  }
}
foreach bit [get_lib_pins {*/ossining_chip/*[*]}] {
  dict set found [get_name $bit] [get_property $bit direction]
}
dict for {signal direction} $expected {
  if {![dict exists $found $signal]} {
    lappend failures "$signal has no pin"
  } elseif {[dict get $found $signal] ne $direction} {
    lappend failures "$signal is [dict get $found $signal], the pinout has $direction"
  }
}
if {[llength [get_timing_edges -of_objects $cells]] == 0} {
  lappend failures "no timing arcs"
}
if {[llength $failures]} {
  puts [join $failures \n]
  error "$liberty: [llength $failures] differences from the pinout"
}
puts "read back $liberty: [dict size $expected] ports as in the pinout"
