# Picture of a DEF: macros, pins and, once placed, the cell density

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Cells are far below a pixel at this scale, so the density map stands for them.
if {$::env(PICTURE_DENSITY)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The trunk, when asked for, as L-shaped lines from each trunk driver to its loads.
if {[info exists ::env(PICTURE_TRUNK)] && $::env(PICTURE_TRUNK)} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match trunk_* [$net getName]] && [$net getName] ne "core_clk_root"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
        set x0 [ord::dbu_to_microns [[$driver getBBox] xMin]]
    set y0 [ord::dbu_to_microns [[$driver getBBox] yMin]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set x1 [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]]
      set y1 [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]]
      gui::add_ruler $x0 $y0 $x1 $y0 "" trunk[incr count]a
      gui::add_ruler $x1 $y0 $x1 $y1 "" trunk${count}b
    }
  }
}

# A close view, when asked for, shows only the layers named.
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Without an area the offscreen view has no size yet and writes nothing.
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
} else {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -area $area -width $width $::env(PICTURE_PNG)
