# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# TopMetal1 straps carry the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the rows
# Each strap lies on a rail of its own net, so the offset and half pitch are odd and even
# multiples of the row height. pdngen reports every rail band as an unrepairable channel
# (PDN-0178, PDN-0179) once a strap is off its rail.
add_pdn_stripe -grid core -layer Metal5 -width 1.04 -pitch 68.04 -offset 7.56 -starts_with GROUND
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# A strap joined to the rail below it would take one via array along its whole length, a wall
# across Metal2 to Metal4. Single cuts on the routing grid take one track each, and every 14.4 um
# they give the rail more cuts than the five-cut stacks at the TopMetal1 crossings they replace.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 14.4 Metal3 14.4 Metal4 14.4} \
  -ongrid {Metal2 Metal3 Metal4}

# memories
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and reach up to
# the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
