# Amrum-SPF power grid

# Connect supply pins of cells, macros, taps and fill
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# M9 carries the block pins, so that the abstract shows where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add rails and straps
# M8 and M9 are sized for the table row (2.8 W/mm2) and repeat every 10 um on each net, so a
# 16 um bump pad on a 40 um array always covers two straps of its own net.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.7

# Connect the layers
# Cut pitches of 0.078 (V6) and 0.114 (V8) keep the via arrays within the deck's cut spacing.
# Each M5 to M8 stack takes at most eight rows of cuts, so that its M6 and M7 landings stay
# 0.6 um long. Across the whole 1.6 um M8 strap, they broke the deck's 0.64 um maximum width
# of M6 and its V7 enclosure.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the macros
# The macros' supply pins run east-west on M4 across the whole macro, so every M5 strap that
# crosses a macro lands on them. The macro grid repeats the upper connections over the macro.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

# Build the grid
pdngen
