# zblend_pair power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps in VDD and VSS pairs that straddle the blocks' middle
# The sign-off's drop analysis draws a block's current at the middle of each
# of its M6 supply straps, so a strap of each net lies 0.544 um from there.
# The offset places the centre of each pair's first strap.
# With the pairs 10.8 um apart, a VSS strap was 4.2 um away and read 3.3%.
set strap_width 0.544
set strap_gap 0.544
set strap_pitch 10.8
set block_box [[[ord::get_db_block] findInst u_lo] getBBox]
set block_middle [expr {([$block_box xMin] + [$block_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set first_centre [expr {$block_middle - $strap_gap / 2.0 - $strap_width / 2.0}]
set strap_offset [expr {fmod($first_centre - $core_left, $strap_pitch)}]

# Ring grid and the M7 straps over both blocks
# M7 straps are the pair's supply pins. Their vias to M6 need a cut pitch
# of 0.078 um, since the default array breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Blocks
# The blocks' M6 straps are their supply pins, and the M7 straps above take
# vias down to them.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells zblend -halo [list $MACRO_HALO_X 0 $MACRO_HALO_X 0]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
