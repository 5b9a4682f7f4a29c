# Pins: link side at the NE corner, core side at the SW corner

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so the values that place_run
# reads are global.
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]

# Two tracks between pins, and the first pin one micron from its corner.
set ::pin_pitch 0.096
set clearance 1.0

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Places the ports in order along one edge, starting at its corner of the run,
# and returns the distance from that corner reached.
proc place_run {names edge offset} {
  set width $::die_width
  set height $::die_height
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $width [expr {$height - $offset}]] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list [expr {$width - $offset}] $height] -force_to_die_boundary }
    }
    set offset [expr {$offset + $::pin_pitch}]
  }
  return $offset
}

# link side
# Lanes 0 and 1 enter on the east edge and lanes 2 and 3 on the north edge.
set link_data [port_names {lnk_data[*]}]
set lane_bits 64
set east_data [lrange $link_data 0 [expr {2 * $lane_bits - 1}]]
set north_data [lrange $link_data [expr {2 * $lane_bits}] end]
set link_control [concat [port_names lnk_clk] [port_names lnk_rst_n] [port_names lnk_up] \
  [port_names lnk_valid] [port_names lnk_sop]]
place_run [concat $link_control $east_data] east $clearance
place_run $north_data north $clearance

# core side
# cl_data runs from the SW corner up the west edge and along the south edge,
# header first. The split is chosen so that both runs end about equally far from
# the corner, in whole 64-bit words.
set cl_data [port_names {cl_data[*]}]
set cl_time [port_names {cl_time[*]}]
set handshake [concat [port_names cl_valid] [port_names cl_ready]]
set south_control [concat [port_names core_clk] [port_names core_rst_n] [port_names lnk_flush] \
  [port_names {tm_now[*]}] [port_names rg_req] [port_names rg_we] [port_names {rg_addr[*]}] \
  [port_names {rg_wdata[*]}] [port_names rg_ack] [port_names {rg_rdata[*]}] \
  [port_names scan_en] [port_names test_mode] [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
set south_pins [expr {[llength $cl_time] + [llength $cl_data] + [llength $south_control]}]
set west_words [expr {int(ceil(($south_pins - [llength $handshake]) / 2.0 / 64))}]
set west_data [lrange $cl_data 0 [expr {64 * $west_words - 1}]]
set south_data [lrange $cl_data [expr {64 * $west_words}] end]
set west_end [place_run [concat $handshake $west_data] west $clearance]
set south_end [place_run [concat $cl_time $south_data $south_control] south $clearance]
puts "pins: west run [format %.1f $west_end] um of [format %.1f $::die_height], south run [format %.1f $south_end] um of [format %.1f $::die_width]"

# Every port must have its pin now.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
