# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. Unbounded, it clocked the staging macros up to 40 ps ahead of the
# registers and spread the registers over about 40 ps.
lappend clock_tree_args -max_skew $clock_max_skew
