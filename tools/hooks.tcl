# settings of the layout tool's own, called by name from the flow's stages

# The tree builder spends skew on data paths unless it is bounded, and copies
# gates of the clock network unless told not to; a copy of a clock mux would
# take scan_clk from a net of its own and skew the shift tree.
proc hook_cts {} {
  global cts_max_skew
  set ::cts_options [list -max_skew $cts_max_skew -no_gate_clones]
}
