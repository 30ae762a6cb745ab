# Hold repair pads ends that already meet the margin, for coupling and
# variation (RSZ-9495). The margin alone covers sign-off's reading, and the
# padding took setup from the partitions' port paths: in run r14 the lane's
# link inputs held 31 ps of hold at FF and 0.9 ps of setup at SS.
set hold_repair_options {-hold_missed_only}

# Setup repair stops once a step costs more area than it gains (RSZ-9933),
# 2.9% of area for 1% of the period on the lane, which left it short of its
# setup margin.
set_opt_config -area_per_period 30
