# Release 1.0 outline

# Blocks across the die
set south_height 48.0
set north_height 20.0

# Request and response ports in four slices of the south edge
set pin_plan slices

# No placement regions
set placement_regions {}

# Top registers balanced to the banks' mean register arrival at SS
set register_lead 0.0
set trunk_delay 0
