# Clock arrival at pins

# Return the rising clock arrival at a pin in ps, midway between early and late, at one corner
# The timer keeps one path for each corner and side; the tag names the corner. A corner of * takes
# any, for a session with one corner loaded.
proc clock_arrival {pin corner {side mid}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach minmax {min max} {
    if {$side ne "mid" && $side ne $minmax} continue
    set paths [$vertex path_iterator rise $minmax]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner clock]} continue
      if {$corner ne "*" && $path_corner ne $corner} continue
      lappend times [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "Clock: no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Return the count, least, mean and greatest arrival over a list of pins
# The worst slack brings the arrivals up to date first.
proc clock_spread {pins corner {side mid}} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins {clock_arrival $pin $corner $side}]
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Return the rising clock arrival at a pin after bringing the timing up to date
proc clock_arrival_now {pin corner} {
  sta::worst_slack_cmd max
  return [clock_arrival $pin $corner]
}
