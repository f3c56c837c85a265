# Early abstract of sgu_slice

# Take the output folder. The abstract stands in for the slice only while the slice
# flow has no database, so every figure of the top that rests on it is an estimate.
if {$argc != 1} { error "usage: tclsh slice_abstract.tcl OUTPUT_DIR" }
set out_dir [lindex $argv 0]
file mkdir $out_dir

# Outline of the slice's first floorplan
set width 149.04
set height 104.0

# Scratchpad row along the north edge: bank 4 westmost, then banks 0 to 3
set bank_w 16.72
set bank_h 84.0
set bank_step 18.0
set bank_x0 [expr {$width - 4 * $bank_step - $bank_w - 1.2}]
set bank_y0 [expr {$height - $bank_h}]

# Supply straps on M6, a VDD and VSS pair every 5.4 um from the first row
set strap_w 0.288
set strap_pitch 5.4
set strap_gap 0.384
set strap_y0 0.783

proc fmt {value} { format %.3f $value }

proc in_strap {y} {
    global strap_w strap_pitch strap_gap strap_y0 height
    for {set s $strap_y0} {$s < $height} {set s [expr {$s + $strap_pitch}]} {
        if {$y > $s - 0.1 && $y < $s + $strap_gap + $strap_w + 0.1} { return 1 }
    }
    return 0
}

# Bus bits from south to north, the same list on both edges
set bus_fields {valid 1 hop 2 format 1 mode 1 first_desc 1 first_tile 1 row 12 line 4 value_row 8 index_row 8 data 512}
set bus_bits {}
foreach {field bits} $bus_fields {
    if {$bits == 1} {
        lappend bus_bits $field
    } else {
        for {set i 0} {$i < $bits} {incr i} { lappend bus_bits "$field\[$i\]" }
    }
}

# Collect the M6 tracks between the straps, spread evenly over the edge
set tracks {}
for {set y 1.0} {$y < $height - 1.0} {set y [expr {$y + 0.064}]} {
    set track [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
    if {![in_strap $track]} { lappend tracks $track }
}
set needed [expr {[llength $bus_bits] + 1}]
if {[llength $tracks] < 2 * $needed} { error "only [llength $tracks] M6 tracks for $needed bus and gap pins" }
set slots {}
for {set i 0} {$i < $needed} {incr i} {
    lappend slots [list M6 [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $needed)}]]]
}

# Assign edge pins: the bus from the south, then the gap request
set pins {}
proc add_pin {name direction layer x y {use SIGNAL}} {
    global pins
    lappend pins [list $name $direction $layer $x $y $use]
}
set slot 0
foreach bit $bus_bits {
    lassign [lindex $slots $slot] layer y
    add_pin "bin_$bit" INPUT $layer 0 $y
    add_pin "bout_$bit" OUTPUT $layer $width $y
    incr slot
}
lassign [lindex $slots $slot] layer y
add_pin gap_out OUTPUT $layer 0 $y
add_pin gap_in INPUT $layer $width $y

# Place the read data on the north edge, each value quarter above its bank
for {set b 0} {$b < 4} {incr b} {
    set x [expr {$bank_x0 + ($b + 1) * $bank_step + 1.0}]
    for {set i 0} {$i < 128} {incr i} {
        set bit [expr {128 * $b + $i}]
        add_pin "rd_rdata\[$bit\]" OUTPUT M5 [expr {0.012 + 0.048 * round(($x + 0.096 * $i - 0.012) / 0.048)}] $height
    }
}

# Place the read control and the scan chains on the north edge above the pipeline
set north_control {}
lappend north_control rd_valid INPUT rd_ready OUTPUT rd_rvalid OUTPUT
for {set i 0} {$i < 9} {incr i} { lappend north_control "rd_addr\[$i\]" INPUT }
for {set i 0} {$i < 4} {incr i} { lappend north_control "scan_in\[$i\]" INPUT "scan_out\[$i\]" OUTPUT }
set x [expr {$bank_x0 - 10.0}]
foreach {name direction} $north_control {
    add_pin $name $direction M5 [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}] $height
    set x [expr {$x + 0.192}]
}

# Place clock, reset and scan enable on the south edge at the clock tap
set x [expr {$width / 2.0}]
foreach {name direction} {clk INPUT rst_n INPUT scan_en INPUT} {
    add_pin $name $direction M5 [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}] 0
    set x [expr {$x + 0.96}]
}

# Write the LEF
set lef [open [file join $out_dir sgu_slice.lef] w]
puts $lef "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO sgu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN sgu_slice 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"
set half {M4 0.012 M5 0.012 M6 0.016}
foreach pin $pins {
    lassign $pin name direction layer x y use
    set w [dict get $half $layer]
    if {$layer eq "M5"} {
        set box [list [expr {$x - $w}] [expr {$y == 0 ? 0 : $y - 0.4}] [expr {$x + $w}] [expr {$y == 0 ? 0.4 : $y}]]
    } else {
        set box [list [expr {$x == 0 ? 0 : $x - 0.4}] [expr {$y - $w}] [expr {$x == 0 ? 0.4 : $x}] [expr {$y + $w}]]
    }
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT [join [lmap v $box {fmt $v}]] ;\n    END\n  END $name"
}
foreach {net offset use} [list VDD 0 POWER VSS $strap_gap GROUND] {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set s [expr {$strap_y0 + $offset}]} {$s + $strap_w < $height} {set s [expr {$s + $strap_pitch}]} {
        puts $lef "        RECT 0.400 [fmt $s] [fmt [expr {$width - 0.4}]] [fmt [expr {$s + $strap_w}]] ;"
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;\n      RECT 0.400 0.400 [fmt [expr {$width - 0.4}]] [fmt [expr {$height - 0.4}]] ;"
}
# Leave the M6 tracks between straps at the edges open to the pins, block the rest
puts $lef "    LAYER M6 ;\n      RECT 0.400 0.400 [fmt [expr {$width - 0.4}]] [fmt [expr {$height - 0.4}]] ;"
puts $lef "  END\nEND sgu_slice\n\nEND LIBRARY"
close $lef

# Port timing of the slice at SS, in ns: setup and hold at inputs, clock to output at outputs.
# The station flops sit at the west edge, so bin_* needs little. bout_* is driven from the
# station register straight across the slice, so its clock to output carries the slice's
# width of wire.
set input_timing {
    bin_     {0.060 0.010}
    gap_in   {0.060 0.010}
    rd_      {0.120 0.010}
    scan_in  {0.060 0.010}
    scan_en  {0.150 0.010}
}
set output_timing {
    bout_    0.240
    gap_out  0.080
    rd_      0.100
    scan_out 0.080
}

proc timing_of {table name} {
    foreach {prefix values} $table {
        if {[string match "${prefix}*" $name]} { return $values }
    }
    error "no port timing for $name"
}

# Group pins into buses for Liberty
set buses {}
foreach pin $pins {
    lassign $pin name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set buses $base direction $direction
        dict lappend buses $base bits $index
    } else {
        dict set buses $name direction $direction
        dict set buses $name bits {}
    }
}

proc table1 {value} { return "index_1 (\"0.005, 0.100\");\n          index_2 (\"0.001, 0.050\");\n          values (\"$value, [expr {$value + 0.040}]\", \"[expr {$value + 0.010}], [expr {$value + 0.050}]\");" }
proc constraint {value} { return "index_1 (\"0.005, 0.100\");\n          index_2 (\"0.005, 0.100\");\n          values (\"$value, $value\", \"$value, $value\");" }

set lib [open [file join $out_dir sgu_slice_ss.lib] w]
puts $lib "library (sgu_slice_ss) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1mW\";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (ss_0p63v_100c) { process : 1; temperature : 100; voltage : 0.63; }
  default_operating_conditions : ss_0p63v_100c;
  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10; slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90; slew_upper_threshold_pct_fall : 90;
  default_max_transition : 0.320;
  lu_table_template (delay_2x2) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance; index_1 (\"0.005, 0.100\"); index_2 (\"0.001, 0.050\"); }
  lu_table_template (check_2x2) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition; index_1 (\"0.005, 0.100\"); index_2 (\"0.005, 0.100\"); }"
dict for {base info} $buses {
    set bits [dict get $info bits]
    if {[llength $bits]} {
        set msb [tcl::mathfunc::max {*}$bits]
        puts $lib "  type (${base}_bus) { base_type : array; data_type : bit; bit_width : [expr {$msb + 1}]; bit_from : $msb; bit_to : 0; downto : true; }"
    }
}
puts $lib "  cell (sgu_slice) {\n    area : [fmt [expr {$width * $height}]];\n    is_macro_cell : true;\n    interface_timing : true;\n    dont_use : true;\n    dont_touch : true;"
puts $lib "    pin (VDD) { direction : inout; }\n    pin (VSS) { direction : inout; }"
puts $lib "    pin (clk) { direction : input; clock : true; capacitance : 0.0020; }"
puts $lib "    pin (rst_n) {
      direction : input;
      capacitance : 0.0010;
      timing () { related_pin : \"clk\"; timing_type : recovery_rising; rise_constraint (check_2x2) { [constraint 0.060] } fall_constraint (check_2x2) { [constraint 0.060] } }
      timing () { related_pin : \"clk\"; timing_type : removal_rising; rise_constraint (check_2x2) { [constraint 0.010] } fall_constraint (check_2x2) { [constraint 0.010] } }
    }"
dict for {base info} $buses {
    if {$base in {clk rst_n}} continue
    set direction [string tolower [dict get $info direction]]
    set group [expr {[llength [dict get $info bits]] ? "bus" : "pin"}]
    puts $lib "    $group ($base) {"
    if {$group eq "bus"} { puts $lib "      bus_type : ${base}_bus;" }
    puts $lib "      direction : $direction;"
    if {$direction eq "input"} {
        lassign [timing_of $input_timing $base] setup hold
        puts $lib "      capacitance : 0.0006;"
        puts $lib "      timing () { related_pin : \"clk\"; timing_type : setup_rising; rise_constraint (check_2x2) { [constraint $setup] } fall_constraint (check_2x2) { [constraint $setup] } }"
        puts $lib "      timing () { related_pin : \"clk\"; timing_type : hold_rising; rise_constraint (check_2x2) { [constraint $hold] } fall_constraint (check_2x2) { [constraint $hold] } }"
    } else {
        lassign [timing_of $output_timing $base] delay
        puts $lib "      max_capacitance : 0.050;"
        puts $lib "      timing () { related_pin : \"clk\"; timing_type : rising_edge; timing_sense : non_unate;"
        puts $lib "        cell_rise (delay_2x2) { [table1 $delay] }\n        cell_fall (delay_2x2) { [table1 $delay] }"
        puts $lib "        rise_transition (delay_2x2) { [table1 0.020] }\n        fall_transition (delay_2x2) { [table1 0.020] } }"
        # The handshake outputs are gated by the raw reset inside the slice
        if {$base in {rd_ready rd_rvalid}} {
            puts $lib "      timing () { related_pin : \"rst_n\"; timing_type : combinational; timing_sense : positive_unate;"
            puts $lib "        cell_rise (delay_2x2) { [table1 0.040] }\n        cell_fall (delay_2x2) { [table1 0.040] }"
            puts $lib "        rise_transition (delay_2x2) { [table1 0.020] }\n        fall_transition (delay_2x2) { [table1 0.020] } }"
        }
    }
    puts $lib "    }"
}
puts $lib "  }\n}"
close $lib

puts "slice abstract: [fmt $width] x [fmt $height] um, [llength $pins] signal pins, bus and gap on [llength $slots] of [llength $tracks] M6 tracks"
