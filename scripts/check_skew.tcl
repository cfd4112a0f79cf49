# Clock arrival spread at the registers and SRAMs after the tree, and transition at every input
# pin of the tree, aged SS corner
#
# Needs CHECK_ODB (a database with its clock tree); CHECK_SPEF is read when given, otherwise the
# parasitics are estimated from placement. Run: openroad -exit -no_splash scripts/check_skew.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/icicle_dmap_func.sdc"}]
set limit 80.0
set slew_limit 50.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB is not set or does not exist"
  exit 1
}
set libraries [lsort [glob -nocomplain $root/build/lib/aged/*_SS_aged.lib]]
if {[llength $libraries] == 0} {
  puts "FAIL: no aged SS libraries in $root/build/lib/aged (make libs)"
  exit 1
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib
foreach file [list $sdc $platform_dir/setRC.tcl {*}$libraries] {
  if {![file isfile $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics
# Estimated before the SDC too, so that its mean clock arrival sees wired clock nets.
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file isfile $::env(CHECK_SPEF)]} {
    puts "FAIL: CHECK_SPEF $::env(CHECK_SPEF) does not exist"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}
set ::clock_tree_built 1
read_sdc $sdc
if {![info exists ::env(CHECK_SPEF)]} {
  estimate_parasitics -placement
}
puts "check_skew: [file tail $::env(CHECK_ODB)], $parasitics"

# arrival spread
# Late arrivals at the clock's rising edge, with the SDC's derates; the SRAM clock pins are
# among the register clock pins.
foreach clock {clk pclk} {
  set pins [all_registers -clock_pins -clock $clock]
  if {[llength $pins] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set earliest inf
  set latest -inf
  set early_pin {}
  set late_pin {}
  set worst_slew 0.0
  set slow_pins 0
  set srams 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
      fail "$clock: no clock arrival at [get_full_name $pin] ($arrival)"
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr srams
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set early_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set late_pin [get_full_name $pin]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_limit} {
      incr slow_pins
    }
  }
  set spread [expr {$latest - $earliest}]
  puts [format "check_skew: %s %d clock pins (%d SRAM), latency %.1f to %.1f ps, spread %.1f ps, worst clock slew %.1f ps" \
    $clock [llength $pins] $srams $earliest $latest $spread $worst_slew]
  puts [format "check_skew: %s %d clock pins over %.0f ps of slew" $clock $slow_pins $slew_limit]
  puts "check_skew: $clock earliest $early_pin"
  puts "check_skew: $clock latest $late_pin"
  if {$clock eq "clk" && $spread > $limit} {
    fail [format "clk arrival spread %.1f ps over %.0f ps" $spread $limit]
  }
}

# transition inside the tree
# The requirement holds clock nets to 50 ps at the aged corner. The sign-off command measures the
# register and SRAM clock pins; with propagated clocks the timer holds the tree's inner pins (the
# inputs of clock buffers, gates and splits) to the data limit only, so they are measured here:
# every input pin on a net that the database marks as a clock net.
set tree_pins 0
set tree_over 0
set tree_worst 0.0
set tree_worst_pin {}
set over_list {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # The database escapes the brackets in a name, which makes it a pattern of itself.
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "clock net [$net getName]: no timing pin for $name"
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "clock net [$net getName]: no transition at $name ($slew)"
      continue
    }
    incr tree_pins
    if {$slew > $tree_worst} {
      set tree_worst $slew
      set tree_worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr tree_over
      lappend over_list [list $slew [get_full_name $pin]]
    }
  }
}
if {$tree_pins == 0} {
  fail "no input pin on a clock net"
}
puts [format "check_skew: clock tree %d input pins, worst transition %.1f ps at %s, %d over %.0f ps" \
  $tree_pins $tree_worst $tree_worst_pin $tree_over $slew_limit]
foreach item [lrange [lsort -real -decreasing -index 0 $over_list] 0 19] {
  puts [format "check_skew:   %.1f ps %s" {*}$item]
}
if {$tree_over > 0} {
  fail [format "%d clock-tree input pins over %.0f ps of transition, worst %.1f ps" $tree_over $slew_limit $tree_worst]
}

# OpenSTA's report_clock_skew stops on its own -clocks option, so it reports every clock.
report_clock_skew -setup
report_clock_skew -hold

if {$failures} {
  puts "check_skew: $failures failures"
  exit 1
}
puts "check_skew: pass"
