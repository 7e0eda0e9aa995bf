# the repair on global routes keeps the default, which swaps fewer cells to SLVT
reset_opt_config -area_per_period
