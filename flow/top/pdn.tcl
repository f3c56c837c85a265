# Power grid of the top

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the slice's M6 supply straps, those that cross it, to which the top's M6 straps are aligned
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc strap_heights {master_name pin_name layer_name} {
    set master [[ord::get_db] findMaster $master_name]
    set heights {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box xMax] - [$box xMin] < [$master getWidth] / 2} continue
            lappend heights [list [$box yMin] [$box yMax]]
        }
    }
    return [lsort -unique -integer -index 0 $heights]
}
set vdd_straps [strap_heights sgu_slice VDD M6]
set vss_straps [strap_heights sgu_slice VSS M6]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 2} { error "sgu_slice has no M6 supply straps across it" }
lassign [lindex $vdd_straps 0] vdd_low vdd_high
lassign [lindex $vss_straps 0] vss_low vss_high
set strap_pitch [expr {([lindex $vdd_straps 1 0] - $vdd_low) / double($dbu)}]
set strap_width [expr {($vdd_high - $vdd_low) / double($dbu)}]
if {$vdd_low < $vss_low} {
    set first POWER
    set first_low $vdd_low
    set strap_spacing [expr {($vss_low - $vdd_high) / double($dbu)}]
} else {
    set first GROUND
    set first_low $vss_low
    set strap_spacing [expr {($vdd_low - $vss_high) / double($dbu)}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgu_slice"} { set slice_y [expr {[[$inst getBBox] yMin] / double($dbu)}] }
}
# pdngen measures an offset from the core's origin to the first strap's centre line
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset [expr {fmod($slice_y + $first_low / double($dbu) + $strap_width / 2.0 - $core_y, $strap_pitch)}]
puts [format "M6 straps: width %.3f, spacing %.3f, pitch %.3f, offset %.3f, %s first" \
    $strap_width $strap_spacing $strap_pitch $m6_offset $first]

# Rails and the top region's straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $m6_offset -starts_with $first

# Add M7 straps over the whole die, landing on the slices' M6 straps too
# The slices' current reaches them through M7 alone, so they keep the metal of 0.8 um straps at a
# 5.4 um pitch (30% of M7) in straps of 0.544 um, within M7's widest wire of 0.64 um (M7.W.2),
# at a 3.6 um pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.5

# Add the M8 and M9 mesh that the bumps feed
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0

# Connect the layers
# The V6 and V8 arrays get wider cut pitches than pdngen's default, which breaks the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells sgu_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Join the register files' M4 supply pins through their own dense M5 straps, since
# the top region's M5 pitch leaves one strap of each net over a macro
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
