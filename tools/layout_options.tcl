# Layout options

# Bound the clock trees
# The tree builder spends skew on data paths unless -max_skew bounds it, and without -max_slew it
# aims at the libraries' slew limit, which is far above the clock pins' limit at sign-off.
set tree_options [list -max_skew $clock_tree_skew -max_slew $clock_sink_slew]

# Balance the tree alone where a level asks for it
# -no_timing builds the tree without looking at the data paths, so no register is skewed on purpose.
if {[info exists clock_skew_on_purpose] && !$clock_skew_on_purpose} {
  lappend tree_options -no_timing
}

# Keep nets on a range of routing layers
# laypnr's set_net_routing gives nets a layer range of their own, which its routers keep to but
# for the ways into pins. The metal-only change puts its long runs on the upper layers of its
# range with it (flow/metal_route.tcl).
proc route_nets_on_layers {names layers} {
  if {[llength $names] > 0} {
    set_net_routing -layers $layers {*}$names
  }
}
