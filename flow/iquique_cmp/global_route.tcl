# Repair margins at global route

# Keep 30% of slew and capacitance in hand at global route, since the
# partition's extracted layout put SRAM pins up to 29% over their limits
# where the repair at global route had met them (run part_04)
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
