# Decaps in the empty rows, ahead of detailed routing

# Placed after routing, a decap's M1 shapes can break spacing to the wires, so
# the rows take their decaps here, where the router still works around them.
# Plain fillers close the gaps that no decap fits, because the placer stops on
# a gap that it cannot fill. One decap replaces up to eleven fillers, which
# keeps the final database and its DEF to a size that the sign-off reads.
set masters {}
foreach size {x10 x6 x4 x2 x1} {
  foreach vt {R L SL} {
    lappend masters DECAP${size}_ASAP7_75t_${vt}
  }
}
foreach vt {R L SL} {
  lappend masters FILLER_ASAP7_75t_${vt} FILLERxp5_ASAP7_75t_${vt}
}
filler_placement $masters
check_placement
