# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Follow the rows with M1 and M2 rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps cross the macros and take their M4 supply pins. Each M5 strap carries a
# via stack to M8 whose M7 part is 0.032 um wide. Strap centres at x = 0.048 um
# modulo 0.192 um (28 per pitch of 5.376 um, and 0.192 um from VDD to VSS) put every
# stack between two kept M7 tracks, clear of the reserved ones.
set m5_offset [expr {fmod(0.048 - $core_left, 0.192) + 0.384}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps alternate VDD and VSS every 1.8 um, three of each net to a pitch of the M9
# straps, and every third gap (1.072 um, the deck's 1 um spacing for long M8 edges and a
# little more) is centred on an M6 strap pair. The stacks from M5 then land 0.26 um
# clear of the M6 straps. M9 straps are the block's supply pins.
add_pdn_stripe -grid core -layer M8 -width 0.728 -spacing 1.072 -pitch 3.6 -offset 1.605
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4

# Join the rails and straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep V6 and V7 at 46 nm spacing and V8 at 74 nm, as the DRC deck needs.
# Each stack from M5 to M8 is limited to 8 rows of cuts. A taller stack leaves an
# upright M6 pad over the deck's 640 nm limit, and a V7 row beyond the M7 that the V6
# rows draw. Eight rows give a 600 nm pad with 11 nm of M7 past the end cuts, and
# three M8 straps of each net keep 24 cuts a level per 10.8 um of M5 strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.16 0.54 2.16 0.54} -default
add_pdn_connect -grid macros -layers {M4 M5}
