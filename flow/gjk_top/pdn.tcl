# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails in the rows of the west column and the spine, M7 straps over them, and an M8 and
# M9 mesh over the whole die with the supply pins on M9. The mesh pitch is 10.8 um: at 21.6 um the
# drop from the 50 um bumps to the middle of the clusters reached 3.6% against the top's 2.5%. The via pitches keep the V6 and V8 cuts
# apart as the kit's rules want.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The last pair of M7 straps keeps 0.9 um clear of the east edge, where the ring output pins stand
# on M6, whichever revision's width the die has. Without the limit the narrow die ends its grid
# with a ground strap 0.08 um from the edge and its via landings short the pins.
set m7_pairs [expr {int(floor(([lindex $top_die 2] - 0.9 - 2.0 - 0.944) / 10.8)) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 \
  -number_of_straps $m7_pairs
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cluster grid
# M7 straps over each cluster cross its M6 supply pins and reach the M8 mesh.
define_pdn_grid -name cluster -voltage_domains Core -macro -cells gjk_cluster
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}

pdngen
