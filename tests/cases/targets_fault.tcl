# Damaged slice for the target check
#
# Turns one scratchpad bank upside down and moves one bus pin, so that the target check must fail.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Turn the first bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# Move bin_valid one track up
set bpin [lindex [[$block findBTerm bin_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitch]
set xmin [$box xMin]
set ymin [$box yMin]
set xmax [$box xMax]
set ymax [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $xmin [expr {$ymin + $shift}] $xmax [expr {$ymax + $shift}]

write_db $::env(FAULT_OUT)
