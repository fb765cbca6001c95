# ============================================================================
# route_check.tcl : unrouted nets and router violations against pending
# ============================================================================

# Reads CHECK_SUMMARY (a routed level's summary), CHECK_DRC (the router's
# report) and CHECK_PENDING for CHECK_LEVEL, and exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set misses 0

proc figure { text name } {
  if { ![regexp -line "^$name\\s+(-?\[0-9.\]+)\\s*$" $text -> value] } {
    puts "MISS  $name not in the routed summary"
    incr ::misses
    return ""
  }
  return $value
}

set channel [open $::env(CHECK_SUMMARY)]
set summary [read $channel]
close $channel

set channel [open $::env(CHECK_PENDING)]
set pending [read $channel]
close $channel
set listed [regexp -line "^$level:routing\\S*\\s" $pending]

# Unrouted nets
set unrouted [figure $summary unrouted_nets]
if { $unrouted != "" && $unrouted > 0 } {
  puts "MISS  $unrouted unrouted nets"
  incr misses
} elseif { $unrouted != "" } {
  puts "PASS  every net routed"
}

# Router violations, which signoff/pending may list
set violations [figure $summary router_violations]
if { ![file exists $::env(CHECK_DRC)] } {
  puts "MISS  router report $::env(CHECK_DRC) missing"
  incr misses
} elseif { $violations != "" && $violations > 0 && !$listed } {
  puts "MISS  $violations router violations, not listed in signoff/pending"
  incr misses
} elseif { $violations != "" && $violations > 0 } {
  puts "PASS  $violations router violations, listed in signoff/pending"
} elseif { $violations != "" } {
  puts "PASS  no router violations"
}

if { $misses > 0 } {
  puts "route_check $level: $misses misses"
  exit 1
}
puts "route_check $level: pass"
exit 0
