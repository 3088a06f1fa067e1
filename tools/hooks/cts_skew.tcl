# Useful skew once ports are timed against the tree

# Let the tree spend skew on late paths such as the enables of clock gates,
# which the builder could not see while ports still counted from the source
repair_clock_tree -useful_skew $::cts_useful_skew
