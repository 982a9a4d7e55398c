# Layout options

# Bound the clock trees
# The tree builder spends skew on data paths unless -max_skew bounds it, and without -max_slew it
# aims at the libraries' slew limit, which is far above the clock pins' limit at sign-off.
set tree_options [list -max_skew $clock_tree_skew -max_slew $clock_sink_slew]
