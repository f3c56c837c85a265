# Netlist and estimated parasitics of a flow database

set database $::env(FLAT_DEV_DB)
set netlist $::env(FLAT_DEV_NETLIST)
set spef $::env(FLAT_DEV_SPEF)

if {[catch {

# Slow-corner Liberty, enough to link the database for the estimate
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.$suffix
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}
foreach library $::env(FLAT_DEV_LIBERTY) {
    read_liberty $library
}

# Netlist as placed
puts "flat-dev-inputs: reading $database"
read_db $database
file mkdir [file dirname $netlist] [file dirname $spef]
write_verilog $netlist
puts "flat-dev-inputs: wrote $netlist"

# Placement estimate of the wires, in place of extraction
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $spef
puts "flat-dev-inputs: wrote $spef, estimated from placement"

} message]} {
    puts "flat-dev-inputs: FAIL, $message"
    exit 1
}
