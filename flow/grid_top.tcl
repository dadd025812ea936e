# rails and straps of the top's own logic, and m7 over the whole die
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias from m6 to m7 stand apart by the deck's cut spacing, which pdngen's default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# their supply pins are the m6 straps, which the top's m7 straps cross
define_pdn_grid -name partitions -macro -cells {fsa_bank fsa_reorder} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# flowlet table
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
