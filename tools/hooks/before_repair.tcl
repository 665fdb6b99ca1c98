# Repair effort and pricing

# Trade more area and run time for period, since both levels have room to spare.
set_effort high
set_opt_config -area_per_period 10

# Leave crosstalk to sign-off at the top
# Repair there buffered every net into or over the slices against crosstalk,
# which no limit asks for: 12,498 buffers that crowded the spine.
if {$::level eq "upr_top"} {
  set_signoff_parts -noise_cures 0
}
