# =============================================================================
# pdn.tcl : power grid from M1 rails to M8 and M9 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The rails are doubled on M2, with cuts along their length, because a row
# that ends at a macro runs up to 4.7 um past its last strap crossing, and
# a clock buffer there dropped 2% on M1 alone. The rails reach the M9 straps
# through single-cut stacks, since a wider stack would close the vertical
# tracks under every strap.
# The M8 straps run midway between two rails, where the stacks leave room,
# and an odd number of rows between the two nets keeps that true for both.
# pdngen places a strap's centre line at the offset.
# The M9 pitch puts a strap of each net across every pin channel.
set row_site   [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double([[ord::get_db_block] getDefUnits])}]
set m8_pitch  [expr {2 * $flow(m8_rows) * $row_height}]
set m8_offset [expr {1.5 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M8 -width $flow(m8_width) \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $flow(m9_width) \
    -pitch $flow(m9_pitch) -offset $flow(m9_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(via_pitch_m8_m9)

# =============================================================================
# Macro grid
# =============================================================================

# The SRAM supply pins are M4 stripes across the macro, reached from the M9
# straps that pass over it. The M6 to M7 cuts keep the deck's spacing.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram_256x128} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 1 \
    -cut_pitch $flow(via_pitch_m6_m7)

pdngen
