# ==============================================================
#  cts_options.tcl
#  Skew and slew bounds for the tree builder
# ==============================================================
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and aims its clock-pin slew at the libraries' limit unless told otherwise.
lappend cts_options \
    -max_skew [dict get $cfg CTS_MAX_SKEW] \
    -max_slew [dict get $cfg CTS_MAX_SLEW]
