# Power grid: M1 and M2 rails, M9 straps as block pins, and a grid over each SRAM

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# M2 runs parallel to M8, so the rails reach M9 through via stacks under the straps. The straps
# stand 5.4 um apart for each supply, so that both cross every SRAM's own grid (a register file
# is 8.36 um wide); each stack is one cut wide, which keeps the cuts from M3 to M7 as many as with
# two-cut stacks under straps twice as far apart (runs/r07).
# There is no M8 mesh: its straps were a grid of their own, and pdngen dropped this grid's stacks
# through them without seeing them, which shorted VDD to VSS on M8 (runs/s02).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1

# Macro grids
# Each SRAM carries its supply on M4 stripes. M5 straps across them are joined by M6 straps,
# and those to the M9 straps above. Joined straight from M4 to M9 under straps 10.8 um apart,
# one register file had no VDD strap above it (runs/r07).
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# Two cuts across keep the M7 landing pads within the deck's 0.64 um width for M7; pads as
# wide as the M9 strap broke it (runs/s03).
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 2
