# clock tree options that laypnr has beyond OpenROAD's

# The tree builder spends skew on timing unless it is bounded.
proc tree_skew_bound {limit} {
  list -max_skew $limit
}
