# Timing view of a final database

# Load one corner only: with several loaded, write_timing_model gives every view
# the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Check that every macro and hardened block has a timing view
# A master without one is a black box to the timer, and its paths would drop out of the model.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            error "views: no Liberty read for [$master getName] at $::env(VIEW_CORNER)"
        }
    }
}

# Read the constraints without their port driver
# write_timing_model counts the input ports' driving cell into every arc, and the integrator's own
# driver then comes on top of it.
set text ""
foreach sdc $::env(VIEW_SDC) {
    set file [open $sdc]
    append text [read $file] "\n"
    close $file
}
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} { error "views: found $count set_driving_cell lines in $::env(VIEW_SDC), expected 1" }
file mkdir $::env(VIEW_WORK)
set view_sdc $::env(VIEW_WORK)/${design}_views_$::env(VIEW_CORNER).sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $view_sdc

# Read the sign-off parasitics of this corner
# They go in after the constraints, because a load set after read_spef is timed wrongly.
if {![file readable $::env(VIEW_SPEF)]} { error "views: $::env(VIEW_SPEF) is missing" }
read_spef $::env(VIEW_SPEF)

# Check that the parasitics cover every driver
# A SPEF of an older database leaves the nets that have changed since without wires.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views: no parasitic annotation report"
}
if {$unannotated > 0} {
    error "views: $unannotated unannotated drivers in [file tail $::env(VIEW_SPEF)]"
}

# Write the model
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB).new
file rename -force $::env(VIEW_LIB).new $::env(VIEW_LIB)
puts "views: $design at $::env(VIEW_CORNER) from [file tail $::env(VIEW_ODB)] and [file tail $::env(VIEW_SPEF)]"
