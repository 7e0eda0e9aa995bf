# the outline is fixed and holds room, so setup repair may spend cell area for slack
set_opt_config -area_per_period 30
