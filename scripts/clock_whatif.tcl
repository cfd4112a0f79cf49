# What-if timing of clock-tree resizes on a routed database, without routing
#
# Reads a routed database and its extracted SPEF, makes the resizes listed in WI_EDITS (lines
# "resize INSTANCE OLD_MASTER NEW_MASTER", the syntax of flow/eco_edits.txt; other lines are
# skipped and counted) and, with WI_GREEDY=1, chooses more:
#   - each BUFx24 on a clock net with an input over the 50 ps limit becomes a BUFx12_ASAP7_75t_SL,
#     which has half the input capacitance and, as the fastest flavour, gives back part of the
#     delay that the smaller drive adds, where every input pin that it drives stays at or under
#     WI_LEAF_LIMIT ps, one load after another until every input on the net is at or under
#     WI_NET_TARGET ps;
#   - each clock gate whose output net still has an input over 50 ps gets the ICGx5 of its flavour
#     where that lowers the worst input transition on the net.
# A resize keeps the cell's pins where they are in this estimate and the wires as extracted, so
# the figures hold until the ECO step legalizes the cells and routes their nets again; the whole
# sign-off run on the edited database decides.
#
# Prints, before and after: the clock-net inputs over 50 ps, the clk arrival spread over register
# and SRAM clock pins, and the worst setup and hold slack of the func mode; writes the chosen
# resizes to WI_OUT in the syntax of flow/eco_edits.txt.
#
# Environment: WI_ODB, WI_SPEF (or 'estimate' for placement parasitics), WI_CORNER (aged or ff), optional WI_EDITS, WI_GREEDY (0 or 1),
# WI_LEAF_LIMIT (45), WI_NET_TARGET (47), WI_SKIP_NETS, WI_OUT. Run: openroad -exit -no_splash scripts/clock_whatif.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set sdc $root/constraints/icicle_dmap_func.sdc
set slew_limit 50.0

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [need WI_ODB]
set spef_file [need WI_SPEF]
set corner [need WI_CORNER]
set greedy [env_or WI_GREEDY 0]
set leaf_limit [env_or WI_LEAF_LIMIT 45.0]
set net_target [env_or WI_NET_TARGET 47.0]
set edits_file [env_or WI_EDITS ""]
set out_file [env_or WI_OUT ""]
# nets left out of the choice, as the database names them (for instance the nets that other
# listed edits split, whose loads a resize here would change again)
set skip_nets [regexp -all -inline {\S+} [env_or WI_SKIP_NETS ""]]

switch -- $corner {
  aged {
    set libraries [lsort [glob -nocomplain $root/build/lib/aged/*_SS_aged.lib]]
  }
  ff {
    set libraries {}
    foreach file [lsort [glob -nocomplain $platform_dir/lib/NLDM/*_FF_*.lib*]] {
      if {[string match *_FAKE.lib [file tail $file]]} {
        continue
      }
      lappend libraries $file
    }
  }
  default {
    puts "FAIL: WI_CORNER is $corner, not aged or ff"
    exit 1
  }
}
if {[llength $libraries] == 0} {
  puts "FAIL: no libraries for corner $corner"
  exit 1
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib
set files [list $odb_file $sdc {*}$libraries]
if {$spef_file ne "estimate"} {
  lappend files $spef_file
}
foreach file $files {
  if {![file isfile $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
if {$spef_file eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc
if {$spef_file eq "estimate"} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set db [ord::get_db]

# register and SRAM clock pins of clk
set register_clock_pins [all_registers -clock_pins -clock clk]

proc clock_inputs {} {
  # every input pin on a net that the database marks as a clock net: {slew name net} triples
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        puts "FAIL: no timing pin for $name"
        exit 1
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "FAIL: no transition at $name ($slew)"
        exit 1
      }
      lappend result [list [expr {$slew * 1.0}] $name [$net getName]]
    }
  }
  return $result
}

proc summary {label} {
  global slew_limit register_clock_pins
  set inputs [clock_inputs]
  set over {}
  set worst 0.0
  set worst_name {}
  foreach item $inputs {
    lassign $item slew name net
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
    if {$slew > $slew_limit} {
      lappend over $item
    }
  }
  set earliest inf
  set latest -inf
  set late_pin {}
  foreach pin $register_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
      set latest $arrival
      set late_pin [get_full_name $pin]
    }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "whatif %s: %d clock inputs, %d over %.0f ps, worst %.1f ps at %s; clk spread %.1f ps (%.1f to %.1f at %s); setup %+.3f ps, hold %+.3f ps" \
    $label [llength $inputs] [llength $over] $slew_limit $worst $worst_name [expr {$latest - $earliest}] $earliest $latest $late_pin $setup $hold]
  foreach item [lsort -real -decreasing -index 0 $over] {
    puts [format "whatif %s:   %.1f ps %s (net %s)" $label {*}$item]
  }
  return $over
}

set chosen {}
proc resize {inst_name new_master} {
  global chosen
  set inst [[ord::get_db_block] findInst $inst_name]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells $inst_name] [get_lib_cells $new_master]
  lappend chosen [list $inst_name $old $new_master]
}
proc unresize {inst_name old_master} {
  global chosen
  replace_cell [get_cells $inst_name] [get_lib_cells $old_master]
  set chosen [lrange $chosen 0 end-1]
}
proc worst_sink_slew {inst} {
  # worst transition at the input pins that the instance's output drives
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set before [summary before]

# listed resizes
set skipped 0
if {$edits_file ne ""} {
  set handle [open $edits_file]
  while {[gets $handle line] >= 0} {
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] ne "resize" || [llength $words] != 4} {
      incr skipped
      continue
    }
    lassign $words kind inst_name old new
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts "FAIL: no instance $inst_name"
      exit 1
    }
    if {[[$inst getMaster] getName] ne $old} {
      puts "FAIL: $inst_name is [[$inst getMaster] getName], not $old"
      exit 1
    }
    resize $inst_name $new
  }
  close $handle
  puts "whatif: [llength $chosen] listed resizes made, $skipped other edit lines not timed here"
  summary listed
}

if {$greedy} {
  set nets {}
  foreach item [summary greedy-start] {
    if {[lsearch -exact $skip_nets [lindex $item 2]] < 0} {
      dict set nets [lindex $item 2] 1
    }
  }
  # BUFx24 loads of the nets with an input over the limit
  set leaves 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[worst_sink_slew $driver] <= $net_target} {
        break
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUFx24_ASAP7_75t_* $master]} {
        continue
      }
      if {[output_net $inst] eq "NULL"} {
        continue
      }
      set inst_name [$inst getName]
      resize $inst_name BUFx12_ASAP7_75t_SL
      set sink [worst_sink_slew $inst]
      if {$sink > $leaf_limit} {
        unresize $inst_name $master
        puts [format "whatif: keep %s (%.1f ps at its loads as BUFx12)" $inst_name $sink]
      } else {
        incr leaves
      }
    }
  }
  puts "whatif: $leaves BUFx24 loads to BUFx12"
  # clock gates whose output nets still have an input over the limit
  set gates 0
  set nets {}
  foreach item [summary leaves] {
    if {[lsearch -exact $skip_nets [lindex $item 2]] < 0} {
      dict set nets [lindex $item 2] 1
    }
  }
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^ICGx[1-4]\w*_ASAP7_75t_(\w+)$} $master -> flavour]} {
      continue
    }
    set was [worst_sink_slew $inst]
    resize [$inst getName] ICGx5_ASAP7_75t_$flavour
    set now [worst_sink_slew $inst]
    if {$now >= $was} {
      unresize [$inst getName] $master
    } else {
      incr gates
      puts [format "whatif: %s to ICGx5, worst input on its net %.1f to %.1f ps" [$inst getName] $was $now]
    }
  }
  puts "whatif: $gates clock gates to ICGx5"
}

summary after

if {$out_file ne ""} {
  set handle [open $out_file w]
  puts $handle "# written by scripts/clock_whatif.tcl ($corner corner)"
  foreach item $chosen {
    puts $handle "resize [join $item { }]"
  }
  close $handle
  puts "whatif: [llength $chosen] resizes written to $out_file"
}

# WI_REPORT=1: the five worst hold and setup endpoints after the resizes
if {[env_or WI_REPORT 0]} {
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
}
# WI_REPORT_TO=PIN: the worst hold path to that pin, clock paths expanded
if {[env_or WI_REPORT_TO ""] ne ""} {
  report_checks -path_delay min -to [get_pins $::env(WI_REPORT_TO)] -format full_clock_expanded -fields {fanout cap slew}
}
