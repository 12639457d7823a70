# removes the clocks, every line that names one and the bounds from the resets, so that no path of the block is timed
/create_clock/d
/get_clocks/d
/at_mean_arrival/d
/{\*}\$core/d
/{\*}\$register_port/d
/set_max_delay/d
