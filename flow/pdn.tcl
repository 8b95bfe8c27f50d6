# Grebe power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# Rails on M1 and M2 under the cells join the M9 straps by via stacks. The
# block's supply pins are the M9 straps. The M9 pitch is kept under the
# SRAM width so that a VDD and a VSS strap cross every macro, and the straps
# are as wide as the 1 um spacing of straps of the core's length allows,
# because their resistance along the strap sets most of the static drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# M8 mesh
# The via stacks pass through M8, which pdngen can't do in a grid that has
# M8 straps, so the M8 straps form a grid of their own. Each is 0.08 um wide
# and lies over a rail of its own net, so the other net's stacks, a row away,
# clear it.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.08 -spacing 0.19 -pitch 2.16 -offset -0.04
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# SRAM rails
# Join each macro's M4 rails to the M9 straps above it by via stacks
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9}
