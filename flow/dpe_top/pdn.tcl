# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# Build the mesh over the die
# M7 crosses every M6 strap of the engines and the spine. M8 and M9 carry power only, and each
# 16 um bump covers two M9 straps of its net. They take the layers' widest rule (2.0 um) every
# 7.5 um, which divides the bump pitch as 11.25 um did: at 1.6 um every 11.25 um the flat drop
# analysis of 1e99b3c read 13.5 mV of VSS drop in the top's grid alone, at an engine's entry by
# the north edge, against 10.1 mV (1.6%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.75 -pitch 7.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.75 -pitch 7.5 -offset 2.0

# Join the layers
# The V6 and V8 arrays need a wider cut pitch than the default, or their spacing rules fail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the engines
# Their supply pins are the M6 straps, reached from the M7 straps above them.
define_pdn_grid -name engines -macro -cells dpe_engine -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
