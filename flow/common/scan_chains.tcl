# Scan chain helpers, shared by the levels' stitch hooks

# Orders flops band by band, east and west in turn, upward (1) or downward (-1).
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$direction * ($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cuts flops into strips of equal count from west to east, and orders each
# strip up its west half and down its east half, so that both ends of every
# chain lie near the south edge.
proc strips {flops count band} {
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
  set sorted [lmap entry $sorted { lindex $entry 0 }]
  set total [llength $sorted]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set middle [expr {($first + $last) / 2}]
    lappend result [concat [serpentine [lrange $sorted $first $middle] $band 1] \
      [serpentine [lrange $sorted [expr {$middle + 1}] $last] $band -1]]
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# Removes a tie cell that drives nothing any more.
proc drop_tie {net} {
  set tie [driver $net]
  if {$tie eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  odb::dbInst_destroy [$tie getInst]
  odb::dbNet_destroy $net
}

# Connects scan_in[chain], the flops in order, and scan_out[chain]. A port
# buffer, where placement put one, stays at its port.
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, so that tie goes and the last flop takes its place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set input [[$source getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    # Placement buffered the ports before the chains existed, so this one gets
    # its buffer here, at the pin.
    set old $net
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $port connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    # A tie net that keeps other loads must not keep the port's name, or the
    # written netlist joins it to the port again.
    if {$old ne "NULL" && [$old getName] eq [$port getName]} {
      $old rename "scan_out_tie_$chain"
    }
  }
  if {$old ne "NULL"} {
    drop_tie $old
  }
}
