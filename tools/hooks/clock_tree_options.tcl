# The tree builder spends skew on timing unless -max_skew bounds it.
lappend clock_tree_options -max_skew $clock_max_skew
