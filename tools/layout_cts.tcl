# Clock tree stage: settings of the router's own
# At the top, the setup repair after the tree changes only a few cells at a
# time, each timed, and only on failing paths. Given one failing end, its
# buffering step buffered 3,228 nets of paths that met. The partition's
# repair is left as it was released.
if {$::level eq "ppmd_chip"} {
  lappend ::cts_setup_options -few_cells
}
