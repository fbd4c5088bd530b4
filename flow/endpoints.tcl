# =============================================================================
# endpoints.tcl: setup slack of every endpoint at the slow corner
# =============================================================================

# One line for each endpoint pin, worst first: the pin and its setup slack in
# ps. Recovery and removal checks are left out. Sign-off's own list of
# endpoints is compared with this one, so the slack is written as the stage
# times it, without the stage's setup margin.
proc write_endpoint_slacks {file} {
  set slacks [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    if {![string match *setup [$end check_role]]} {
      continue
    }
    set pin   [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    fail "write_endpoint_slacks: no setup endpoint is timed"
  }

  set channel [open $file w]
  foreach {pin slack} [lsort -stride 2 -index 1 -real $slacks] {
    puts $channel [format "%s %.2f" $pin $slack]
  }
  close $channel
}
