# Before the clock tree

# Bound the skew
# Without a bound the tree builder spends skew on data paths, which the levels above do not budget for.
lappend ::tree_options -max_skew $::tree_max_skew
