# ============================================================================
# pdn.tcl -- top power grid, rails to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine, channels and margins
# ----------------------------------------------------------------------------
# The M9 straps are the grid's pins, so the flow can check it in one piece.
# Sign-off feeds it at the bump points instead.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.0   -spacing 1.0   -pitch 4.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 2.0

# Straps of 1 um and more need 1 um of spacing on M8 and M9, and may be at
# most 2 um wide. Vias up the stack follow. The default V6 and V8 arrays
# break the deck's cut spacing, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The halo is half the rows' keep-out, so that the spine's M5 straps still
# cross the first rail beside each partition. At the full 2 um they stopped
# short of it, and the row fed only from the channels dropped 3.4% on VSS.
# Each partition draws about 50 mW through its M6 pins, so its own M7 runs
# at 1.8 um in place of the spine's and reaches the top's M8. With M7 at
# 10.8 um and M8 and M9 at 8 um, the partitions' pins dropped 4.7% on VDD
# and 4.9% on VSS in sign-off.
define_pdn_grid -macro -cells uop_queue -name partition -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_pg_pins
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 1.8 -offset 0.6
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}
