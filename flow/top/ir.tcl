# Static IR drop of the top's grid

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Set the macros' power: 3 mW a register file, and for each slice its estimate of
# 4 W/mm2 over its outline, the scratchpads' 30 mW included
set slice_density 4.0
set macro_power 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "sgu_slice"} {
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu / 1e6}]
        set power [expr {$slice_density * $area}]
    } else {
        set power 0.003
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_power [expr {$macro_power + $power}]
}

# Take the standard cells' power from the timer, at an activity of 0.2
set_power_activity -input -activity 0.2
set cell_power [lindex [sta::design_power [sta::cmd_scene]] 3]

# Feed the M9 mesh at modelled bumps, each rail every 50 um, under 16 um pads
set supply 0.63
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
set report [open $::env(IR_REPORT) w]
puts $report [format "macro power %.1f mW, standard-cell power %.1f mW, supply %.2f V" \
    [expr {$macro_power * 1e3}] [expr {$cell_power * 1e3}] $supply]
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set voltages $::env(IR_REPORT).$net_name.csv
    analyze_power_grid -net $net_name -source_type BUMPS -voltage_file $voltages

    # Find the worst supply pin of the rail, macros and standard cells apart
    set worst [dict create macro 0.0 cell 0.0]
    set where [dict create macro "" cell ""]
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ","] name terminal layer x y voltage
        set inst [$block findInst $name]
        set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "cell"}]
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > [dict get $worst $kind]} {
            dict set worst $kind $drop
            dict set where $kind "$name ($x, $y)"
        }
    }
    close $file
    foreach kind {macro cell} {
        set drop [dict get $worst $kind]
        puts $report [format "%s worst drop at a %s pin %.2f mV, %.2f%% of the supply, at %s" \
            $net_name [expr {$kind eq "macro" ? "macro" : "standard-cell"}] [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply}] [dict get $where $kind]]
    }
}
close $report
puts [exec cat $::env(IR_REPORT)]
