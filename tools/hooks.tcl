# settings of the layout tool's own, called by name from the flow's stages

# the tree builder spends skew on data paths unless it is bounded
proc hook_cts {} {
  global cts_max_skew
  set ::cts_options [list -max_skew $cts_max_skew]
}
