# Lanes keep their own module through synthesis

# slang gives every instance its own module name (oqu_lane$...), so SYNTH_KEEP_MODULES, which
# wants an exact name, cannot reach them. The lanes stay whole so that their cells carry the
# lane's name in placement and each lane's size can be read from the statistics.
setattr -mod -set keep_hierarchy 1 oqu_lane*
