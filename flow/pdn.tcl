# Power grid: M1 and M2 rails, a mesh on M8 and M9, and the M9 straps as block pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# M2 runs parallel to M8, so the rails reach the mesh through via stacks under the M9 straps.
# The stacks are kept two cuts wide, so that they take few tracks from M3 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# M8 straps
# They form a grid of their own. In the rail grid, pdngen takes the bands between M8 straps next
# to a macro for channels that it cannot repair (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
# Wide M8 to M9 overlaps need this cut pitch, or the via array fails the GDS wire check.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Each SRAM carries its supply on M4 stripes, which are joined to the M9 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
