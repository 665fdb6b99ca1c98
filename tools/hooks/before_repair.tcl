# Repair effort and pricing

# Trade more area and run time for period, since both levels have room to spare.
set_effort high
set_opt_config -area_per_period 10
