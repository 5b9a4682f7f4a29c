# Partitions and SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The number that follows a word in a hierarchical name, as in g_way[2] or way_2.
proc index_after {name word} {
  if {![regexp "${word}\[^0-9/\]*(\[0-9\]+)" $name -> index]} {
    error "no $word index in $name"
  }
  return $index
}

# The SRAM pins are 24 nm squares of M4 on one edge, 48 nm apart. Each must lie
# on an M4 track, and the via onto it from M5 on an M5 track, or the router
# finds no access point and leaves spacing faults against the macro grid's
# straps. A macro therefore moves down and left to the first place where its
# first pin meets both grids.
set ::m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]

proc on_tracks {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend names [[$iterm getMTerm] getName]
    }
  }
  set first [lindex [lsort -dictionary $names] 0]
  lassign [$::m4_grid getGridPatternY 0] y_origin y_count y_pitch
  lassign [$::m5_grid getGridPatternX 0] x_origin x_count x_pitch
  lassign [$inst getLocation] x y
  set box [[$inst findITerm $first] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - ($pin_x - $x_origin) % $x_pitch}] [expr {$y - ($pin_y - $y_origin) % $y_pitch}]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getMaster] getName] ne "hmu_link"} {
    on_tracks $inst
  }
  $inst setPlacementStatus FIRM
}

# partitions
# Two deep against each notch edge, 12 um apart and from the edges, never
# rotated, so that every link pin (north and east edges) faces the PCS.
set channel 12.0
set partition [[lindex [instances_of hmu_link] 0] getMaster]
set part_w [microns [$partition getWidth]]
set part_h [microns [$partition getHeight]]
set east [microns [$die xMax]]
set north [microns [$die yMax]]
set notch_west [microns $notch_x]
set notch_south [microns $notch_y]

set outer_x [expr {$notch_west - $channel - $part_w}]
set inner_x [expr {$outer_x - $channel - $part_w}]
set top_y [expr {$north - $channel - $part_h}]
set lower_y [expr {$top_y - $channel - $part_h}]
place [$block findInst u_lka0] $outer_x $top_y R0
place [$block findInst u_lka1] $outer_x $lower_y R0
place [$block findInst u_lka2] $inner_x $top_y R0
place [$block findInst u_lka3] $inner_x $lower_y R0

set outer_y [expr {$notch_south - $channel - $part_h}]
set inner_y [expr {$outer_y - $channel - $part_h}]
set east_x [expr {$east - $channel - $part_w}]
set west_x [expr {$east_x - $channel - $part_w}]
place [$block findInst u_lkb0] $east_x $outer_y R0
place [$block findInst u_lkb1] $west_x $outer_y R0
place [$block findInst u_lkb2] $east_x $inner_y R0
place [$block findInst u_lkb3] $west_x $inner_y R0

# park buffer array
# Ways are rows and cell slices are columns. Columns pair up face to face
# around two logic channels (pins of an MY macro face east), write data comes
# in from the merge core on the east and read data leaves to the egress on the west.
# Data that crosses a column runs on M6 over the macros and on M2 to M6 in the
# gaps between way rows. Most of it passes between the merge core and the
# egress pins, level with the middle of the array, so the middle gap is twice
# as wide as the others. The array's top stays 51 um from the north edge, for
# the wires of u_lka2 at its corner.
# The east channel takes the write data of both planes and of the write queue
# for slices 2 and 3, with the read data of both, so it is 6 um wider than
# the west one. The two middle columns stand back to back with only their
# halos between them.
set rams [instances_of fakeram7_256x256]
set ram [[lindex $rams 0] getMaster]
set ram_w [microns [$ram getWidth]]
set ram_h [microns [$ram getHeight]]
set egress_band 56.0
set west_channel 24.0
set east_channel 30.0
set spine 4.0
set way_gaps {24.0 48.0 24.0}
set array_top [expr {[microns [$die yMax]] - 51.0}]
set way_y {}
set y $array_top
for {set way 3} {$way >= 0} {incr way -1} {
  set y [expr {$y - $ram_h}]
  set way_y [linsert $way_y 0 $y]
  if {$way > 0} {
    set y [expr {$y - [lindex $way_gaps [expr {$way - 1}]]}]
  }
}
set column_x [list $egress_band \
  [expr {$egress_band + $ram_w + $west_channel}] \
  [expr {$egress_band + 2 * $ram_w + $west_channel + $spine}] \
  [expr {$egress_band + 3 * $ram_w + $west_channel + $spine + $east_channel}]]
set column_orient {MY R0 MY R0}
foreach inst $rams {
  set way [index_after [$inst getName] way]
  set slice [index_after [$inst getName] slice]
  place $inst [lindex $column_x $slice] [lindex $way_y $way] [lindex $column_orient $slice]
}

# flow table
# Reader-A copies stand in one row under plane A, reader-B copies in a block
# of four by four beside plane B, each pair face to face around a pin channel.
set files [instances_of fakeregfile_128x64]
set file [[lindex $files 0] getMaster]
set file_w [microns [$file getWidth]]
set file_h [microns [$file getHeight]]
set file_channel 10.0
set pair_gap 2.0
set level_gap 12.0
set pair_w [expr {2 * $file_w + $file_channel}]

set row_y [expr {$lower_y - $channel - $file_h}]
set row_x [expr {$notch_west - 4.0 - 8 * $pair_w - 7 * $pair_gap}]
set block_x [expr {$west_x - $channel - 2 * $pair_w - $pair_gap}]
set block_top [expr {$notch_south - 6.0}]
foreach inst $files {
  set writer [index_after [$inst getName] writer]
  set reader [index_after [$inst getName] reader]
  set bank [index_after [$inst getName] bank]
  set member [expr {$bank % 2}]
  set orient [expr {$member ? "R0" : "MY"}]
  if {$reader == 0} {
    set pair [expr {$writer * 4 + $bank / 2}]
    set x [expr {$row_x + $pair * ($pair_w + $pair_gap) + $member * ($file_w + $file_channel)}]
    place $inst $x $row_y $orient
  } else {
    set level [expr {$bank / 2}]
    set x [expr {$block_x + $writer * ($pair_w + $pair_gap) + $member * ($file_w + $file_channel)}]
    set y [expr {$block_top - ($level + 1) * $file_h - $level * $level_gap}]
    place $inst $x $y $orient
  }
}

foreach inst [concat [instances_of hmu_link] $rams $files] {
  set box [$inst getBBox]
  puts [format "%-60s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
