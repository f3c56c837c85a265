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
# A driver whose net has no load has no wire and no parasitics: unread inputs, the tree's dummy
# loads and slice 3's feedthrough outputs at the east edge.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "views: no parasitic annotation report"
}
set unannotated 0
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set db_net [expr {$net in {"" NULL} ? "NULL" : [[ord::get_db_block] findNet [get_full_name $net]]}]
    } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} { error "views: cannot find the unannotated driver $name" }
        set db_net [$bterm getNet]
    }
    set loads 0
    if {$db_net ne "NULL"} {
        foreach iterm [$db_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        foreach bterm [$db_net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    }
    if {$loads == 0} { incr unloaded } else { incr unannotated }
}
puts "views: $listed unannotated drivers, $unloaded of them on nets without a load"
if {$unloaded + $unannotated != $listed} {
    error "views: read $unloaded + $unannotated of $listed unannotated drivers"
}
if {$unannotated > 0} {
    error "views: $unannotated unannotated drivers with loads in [file tail $::env(VIEW_SPEF)]"
}

# Write the model
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB).new
file rename -force $::env(VIEW_LIB).new $::env(VIEW_LIB)
puts "views: $design at $::env(VIEW_CORNER) from [file tail $::env(VIEW_ODB)] and [file tail $::env(VIEW_SPEF)]"
