# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Row rails on M1 and M2, a mesh of 1.6 um straps on M8 and M9, and the M9
# straps as the block's supply pins. VDD and VSS alternate every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7

# Land the rail stacks on narrow M7 straps
# A stack from a rail straight to M9 takes the strap's full width on M6 and M7
# at every rail, which closes M7 under each strap. A 0.16 um M7 strap under
# each M8 strap keeps the stacks small and costs about 4% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.16 -pitch 10.8 -offset 2.7
# One V1 cut every 0.54 um along the rails. The default array fills the whole
# overlap, about 5 million cuts at this size, which the detailed router holds
# as obstacles (28.8 GB on a quarter-size trial); a rail carries one row's
# current, which a cut every 0.54 um passes with room.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}

# Join the mesh
# Cut pitches of 0.08 um on V6 and V7 and 0.114 um on V8 keep the via arrays
# within the deck's cut spacing.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply pins are M4 bars across their full width. M5 straps over
# each macro cross them and rise to the M8 straps, which pass over every macro
# at least three times a net.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
# Each stack from M5 to M8 is held to four rows and columns of cuts. A full
# array spans the M8 strap's 1.6 um, and its M6 pads then break the deck's
# 0.64 um maximum width of M6 (M6.W.2, seen on run p4).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 4
