# Top ECO: trim the slices' clock tap pads and speed the register files' clocks on the routed,
# extracted trunk
#
# The tree stage pads each slice's tap with buffers in series (clock_taps_trim in clock_trunk.tcl)
# until the slice's registers, at the slice's mean tree latency, meet the top's registers' mean
# arrival. It measures on placement estimates, and the pads of one tap all start at one point, so
# the estimate has no wire between them. Routed, the pads are slower: on top run 27 with slice run
# 24, flat at SS, the top's registers had a mean arrival of 511.9 ps and slice 0 (no pads) 511.4 ps,
# but slices 1, 2 and 3 (3, 7 and 10 pads) 531.0, 566.9 and 583.9 ps. That spread alone took the
# flat insertion to 670.6 ps and the skew to 165.4 ps at SS.
#
# The hold ECO's repair session (flow/common/eco_hold.tcl) sources this file where ECO_CLOCK_PADS
# names it, on the extracted wires (5_6_eco_hold_before.spef) and after its incremental global route
# has started. It measures at the slow corner each slice clock pin's arrival and each pad's, and adds
# the slice's mean register latency from the slice's final views (TOP_SLICE_LATENCY_FINAL). For each
# tap it removes the last k pads of the chain, the k that brings the slice's mean register arrival
# nearest an aim a little before the top's mean (ECO_CLOCK_PADS_BIAS): the slice's clock pin then
# hangs on the output of the pad before them, whose measured arrival, plus the measured wire from
# the last pad to the pin, is the new arrival. A routed pad takes about 22 ps at SS (top run 27), so
# the pads left then take other sizes of the same buffer, one at a time from the last back, until
# the slice is within ECO_CLOCK_PADS_TOLERANCE ps of the aim. No pad is ever added; a tap that is
# early is reported only. The net that now drives the pin has
# new pins, so the repair session takes its wire off and the routing session routes it again; until
# then the timer estimates it from placement, as it does the nets that the repair changes.
# The register files' clock buffers then take a larger cell where that makes them earlier (below).
# It runs after the session's first repair_design, since database edits ahead of it leave the
# resizer's parasitics inconsistent (EST-0104, see eco_hold.tcl).

source [file join [file dirname [info script]] clock_arrival.tcl]

proc eco_clock_pads_trim {} {
  set block [ord::get_db_block]
  # The slice's mean register latency at the slow corner, from its final database
  set latency_file $::env(TOP_SLICE_LATENCY_FINAL)
  set stream [open $latency_file]
  set latency ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^registers \d+ \S+ (\S+) \S+$} $line -> mean]} { set latency $mean }
  }
  close $stream
  if {$latency eq ""} { error "ECO pads: no register latency in $latency_file" }

  # The top's own registers' mean arrival at the slow corner
  sta::worst_slack_cmd max
  set top_pins {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || $master eq "sgu_slice"} continue
    lappend top_pins $pin
  }
  if {![llength $top_pins]} { error "ECO pads: no top registers found" }
  set sum 0.0
  foreach pin $top_pins { set sum [expr {$sum + [clock_arrival $pin slow]}] }
  set target [expr {$sum / [llength $top_pins]}]
  puts [format "ECO pads: top registers %d, mean arrival %.1f ps at the slow corner; slice register latency %.1f ps" \
    [llength $top_pins] $target $latency]

  # Follow each slice's clock pin back through its pads
  set report [open $::env(REPORTS_DIR)/5_6_eco_clock_pads.rpt w]
  puts $report [format "%-10s %5s %10s %10s %10s %8s %8s %10s %10s" slice pads "clk pin" "registers" \
    "excess" removed resized "new pin" "new regs"]
  set tolerance $::env(ECO_CLOCK_PADS_TOLERANCE)
  set bias $::env(ECO_CLOCK_PADS_BIAS)
  set removed_total 0
  set swapped_total 0
  set touched {}
  foreach slice [lsort [lmap cell [get_cells -filter "ref_name == sgu_slice"] {get_full_name $cell}]] {
    set clk_iterm [[$block findInst $slice] findITerm clk]
    # The chain from the tap buffer to the pin: pads named clock_tap_<slice>_pad<k>, last one first
    set chain {}
    set net [$clk_iterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match "clock_tap_${slice}_pad*" [$driver getName]]} break
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "ECO pads: [$net getName] after [$driver getName] has other loads"
      }
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    set pads [llength $chain]
    set pin_arrival [clock_arrival [get_pins $slice/clk] slow]
    set excess [expr {$pin_arrival + $latency - $target}]
    # Arrival at each pad's input; the wire from the last pad to the pin is kept in every choice.
    # The count that comes out brings the slice's registers nearest the aim, ECO_CLOCK_PADS_BIAS ps
    # before the top's mean: flat at SS, a slice's latest register came about 88.5 ps after the
    # slice's mean as this session measures it (top run 28's trial), so a slice at the top's mean
    # would end 0.5 ps from the insertion limit of 600 ps, where slice 0, which has no pads, stands
    # at 595.9 ps.
    set aim [expr {$target - $bias}]
    set best_k 0
    set best_arrival $pin_arrival
    if {$pads > 0} {
      set last_out [clock_arrival [get_pins [[lindex $chain end] getName]/Y] slow]
      set wire [expr {$pin_arrival - $last_out}]
      for {set k 1} {$k <= $pads} {incr k} {
        set first_removed [lindex $chain [expr {$pads - $k}]]
        set arrival [expr {[clock_arrival [get_pins [$first_removed getName]/A] slow] + $wire}]
        if {abs($arrival + $latency - $aim) < abs($best_arrival + $latency - $aim)} {
          set best_k $k
          set best_arrival $arrival
        }
      }
    }
    if {$best_k > 0} {
      # Hang the pin on the input net of the first removed pad, and take the removed pads out
      set first_removed [lindex $chain [expr {$pads - $best_k}]]
      set keep_net [[$first_removed findITerm A] getNet]
      $clk_iterm disconnect
      set out_nets {}
      foreach inst [lrange $chain [expr {$pads - $best_k}] end] {
        lappend out_nets [[$inst findITerm Y] getNet]
        puts "ECO pads: $slice loses [$inst getName]"
        odb::dbInst_destroy $inst
      }
      foreach out_net $out_nets {
        if {[llength [$out_net getITerms]] || [llength [$out_net getBTerms]]} {
          error "ECO pads: [$out_net getName] still has pins after its pads were removed"
        }
        odb::dbNet_destroy $out_net
      }
      $clk_iterm connect $keep_net
      lappend touched $keep_net
      incr removed_total $best_k
      set chain [lrange $chain 0 [expr {$pads - $best_k - 1}]]
    }

    # Fine trim: the pads left, from the last back, take another size of the same SLVT buffer
    # (slower BUFx3 and BUFx2, or faster BUFx5 and BUFx6f) while the slice stands more than
    # ECO_CLOCK_PADS_TOLERANCE ps from the aim; a size that does not bring it nearer is taken back.
    # Other thresholds are not used: on top run 28's first trial, pads moved to LVT and RVT matched
    # the slices at SS but left them 8 to 28 ps early at FF, where flat skew rose to 111.6 ps and
    # 40 hold paths into the top's registers failed, since their delay scales otherwise between
    # the corners than the SLVT tree's.
    set arrival [clock_arrival_now [get_pins $slice/clk] slow]
    set swaps {}
    foreach inst [lreverse $chain] {
      set error [expr {$arrival + $latency - $aim}]
      if {abs($error) <= $tolerance} break
      set master [[$inst getMaster] getName]
      set original $master
      set sizes [expr {$error < 0 ? {BUFx3 BUFx2} : {BUFx5 BUFx6f}}]
      foreach size $sizes {
        set candidate ${size}_ASAP7_75t_SL
        replace_cell [get_cells [$inst getName]] $candidate
        set trial [clock_arrival_now [get_pins $slice/clk] slow]
        if {abs($trial + $latency - $aim) < abs($arrival + $latency - $aim)} {
          set arrival $trial
          set master $candidate
        }
        replace_cell [get_cells [$inst getName]] $master
        if {abs($arrival + $latency - $aim) <= $tolerance} break
      }
      if {$master ne [[$inst getMaster] getName]} { error "ECO pads: [$inst getName] lost its size" }
      if {$master ne $original} { lappend swaps "[$inst getName] $master" }
    }
    foreach swap $swaps { puts "ECO pads: $slice pad [lindex $swap 0] now [lindex $swap 1]" }
    set swapped_total [expr {$swapped_total + [llength $swaps]}]
    puts $report [format "%-10s %5d %10.1f %10.1f %10.1f %8d %8d %10.1f %10.1f" $slice $pads $pin_arrival \
      [expr {$pin_arrival + $latency}] $excess $best_k [llength $swaps] $arrival [expr {$arrival + $latency}]]
  }
  # The register files' clock buffers (clock_file_*, see clock_files_attach in clock_trunk.tcl) take
  # ECO_CLOCK_FILE_CELL where that brings their pin's arrival earlier. On top run 27 each BUFx4 drove
  # a file's clock pin (25.5 fF) in 66 ps behind a leaf buffer's 17 loads: the files' clock pins came
  # 50 ps after the top's registers at SS (562.5 against 511.9 ps, flat), the latest at 610.0 ps late.
  # A larger buffer loads the leaf's input net more, which makes the registers under the sibling
  # leaves later: on top run 28's first trial the sizing took the clock gate enable path from
  # u_scoreboard.released_pointer to u_staging's clock gate from +4.0 to -9.0 ps at SS once routed.
  # A sizing is therefore kept only while the worst setup slack at the slow corner stays at or above
  # ECO_CLOCK_FILE_SETUP ps, or does not fall.
  set files_sized 0
  set files_kept_back 0
  if {[info exists ::env(ECO_CLOCK_FILE_CELL)] && $::env(ECO_CLOCK_FILE_CELL) ne ""} {
    set floor [expr {$::env(ECO_CLOCK_FILE_SETUP) * 1e-12}]
    foreach inst [$block getInsts] {
      if {![string match clock_file_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {$master eq $::env(ECO_CLOCK_FILE_CELL)} continue
      set out [get_pins [$inst getName]/Y]
      set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
      set before [clock_arrival_now [lindex $loads 0] slow]
      set slack_before [sta::worst_slack_cmd max]
      replace_cell [get_cells [$inst getName]] $::env(ECO_CLOCK_FILE_CELL)
      set after [clock_arrival_now [lindex $loads 0] slow]
      set slack_after [sta::worst_slack_cmd max]
      if {$after >= $before || ($slack_after < $floor && $slack_after < $slack_before)} {
        replace_cell [get_cells [$inst getName]] $master
        if {$after < $before} { incr files_kept_back }
        set after $before
      } else {
        incr files_sized
      }
      puts $report [format "%-60s %-24s %8.1f %8.1f" [get_full_name [lindex $loads 0]] \
        [[$inst getMaster] getName] $before $after]
    }
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/5_6_eco_clock_pads.rpt]
  puts "ECO pads: $files_sized register file clock buffers now $::env(ECO_CLOCK_FILE_CELL),\
    $files_kept_back left as they were for setup"

  puts "ECO pads: $removed_total pads removed, $swapped_total pads resized, [llength $touched] nets to route again"
}
eco_clock_pads_trim
