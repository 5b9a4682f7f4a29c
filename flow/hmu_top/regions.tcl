# Trunk tap regions of the core_clk root's loads

# A load joins the first region whose pattern matches its instance name, and
# the merge region takes the rest. The trunk builds one tap for each region,
# and the scan stitch orders the chains by them.
set ::tap_regions {
  collection_a {^u_core\.g_plane\[0\]\.u_collect\.}
  collection_b {^u_core\.g_plane\[1\]\.u_collect\.}
  register     {^u_core\.u_regs\.}
  egress       {^u_core\.u_egress\.}
  merge        {}
}
