# Hold repair count on a tree database with its hold buffers taken out, under one flow change
#
# Needs HOLD_ODB (a repaired tree database, 4_cts.odb) and HOLD_CHAINS (its 4_scan.chains), and runs
# through ORFS like hold_paths.tcl. The change is picked by HOLD_RESTITCH, HOLD_GATE_SHIFT,
# HOLD_DELAY_CELLS or HOLD_MARGIN, each described where it is read.

foreach name {HOLD_ODB HOLD_CHAINS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    utl::error FLW 981 "hold_trial: $name is not set or does not exist"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HOLD_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers out, as in hold_paths.tcl
set stripped 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
  incr stripped
}
puts "hold_trial: [file tail $::env(HOLD_ODB)], $stripped hold buffers taken out"

# timing as in hold_paths.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/icicle_dmap_flow.sdc
estimate_parasitics -placement

# chains as stitched
# A chain is walked from its scan_in port: the SI on the current net, looked for through the
# buffers that repair may have put on a flop's output, then that flop's QN net.
proc si_load {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc first_stage {inst} {
  expr {[string match *first_stage* [$inst getName]] ||
    [string match *first_stage* [[[$inst findITerm QN] getNet] getName]]}
}

proc chain_length {chain} {
  set total 0
  set previous {}
  foreach flop $chain {
    set location [$flop getLocation]
    if {[llength $previous]} {
      set total [expr {$total + abs([lindex $location 0] - [lindex $previous 0]) +
        abs([lindex $location 1] - [lindex $previous 1])}]
    }
    set previous $location
  }
  return $total
}

set chains {}
set chain_file [open $::env(HOLD_CHAINS)]
while {[gets $chain_file line] >= 0} {
  lassign $line index clock length
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  for {set position 0} {$position < $length} {incr position} {
    set flop [si_load $net]
    if {$flop eq "NULL"} {
      utl::error FLW 982 "hold_trial: chain $index ends after $position of $length flops"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains [list $index $chain]
}
close $chain_file

# leaf net and clock gate of every chained flop
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

set gate_of {}
proc leaf_of {flop} {
  global gate_of
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $gate_of [$net getName]]} {
    dict set gate_of [$net getName] [clock_gate $net]
  }
  return [$net getName]
}

proc crossings {chains} {
  global gate_of
  set leaf 0
  set gate 0
  foreach entry $chains {
    set previous {}
    foreach flop [lindex $entry 1] {
      set net [leaf_of $flop]
      if {$previous ne "" && $net ne $previous} {
        incr leaf
        if {[dict get $gate_of $net] ne [dict get $gate_of $previous]} {
          incr gate
        }
      }
      set previous $net
    }
  }
  return [list $leaf $gate]
}

set wire 0
foreach entry $chains {
  set wire [expr {$wire + [chain_length [lindex $entry 1]]}]
}
lassign [crossings $chains] leaf_changes gate_changes
puts [format "hold_trial: chains as stitched, %d leaf changes (%d across gates), %.0f um flop to flop" \
  $leaf_changes $gate_changes [expr {double($wire) / $dbu}]]

# restitching
# HOLD_RESTITCH is leaf, arrival or near. Each chain keeps its flops and ends. With leaf, its leaves
# run in the order of their first flop on the old chain, a leaf's flops keep their old order, and a
# synchronizer's second stage stays right behind its first stage. With arrival, each run of leaves
# under one gate then goes from the latest clock to the earliest, so that a crossing captures no
# later than it launches. With near, a leaf's flops are walked nearest first from where the chain
# stands instead of in their old order.
proc nearest_walk {flops from} {
  set walk {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend walk $flop
    set from [$flop getLocation]
    set flops [lreplace $flops $best $best]
  }
  return $walk
}

proc restitch {chain by_arrival {near 0}} {
  global gate_of
  set follower {}
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    set flop [lindex $chain $position]
    if {[first_stage $flop]} {
      dict set follower [$flop getName] [lindex $chain [expr {$position + 1}]]
    }
  }
  set followers [lmap name [dict keys $follower] {[dict get $follower $name] getName}]
  set leaves {}
  foreach flop $chain {
    if {[lsearch -exact $followers [$flop getName]] >= 0} continue
    dict lappend leaves [leaf_of $flop] $flop
  }
  set order [dict keys $leaves]
  if {$by_arrival} {
    set runs {}
    set run {}
    set previous_gate {}
    foreach net $order {
      set gate [dict get $gate_of $net]
      if {$gate ne $previous_gate && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set first [lindex [dict get $leaves $net] 0]
      lappend run [list $net [get_property [get_pins "[$first getName]/CLK"] arrival_min_rise]]
      set previous_gate $gate
    }
    lappend runs $run
    set order {}
    foreach run $runs {
      lappend order {*}[lmap item [lsort -real -decreasing -index 1 $run] {lindex $item 0}]
    }
  }
  set result {}
  set from [[lindex $chain 0] getLocation]
  foreach net $order {
    set flops [dict get $leaves $net]
    if {$near} {
      set flops [nearest_walk $flops $from]
    }
    foreach flop $flops {
      set from [$flop getLocation]
      lappend result $flop
      if {[dict exists $follower [$flop getName]]} {
        lappend result [dict get $follower [$flop getName]]
        set from [[dict get $follower [$flop getName]] getLocation]
      }
    }
  }
  return $result
}

if {[info exists ::env(HOLD_RESTITCH)] && $::env(HOLD_RESTITCH) ne ""} {
  set by_arrival [expr {$::env(HOLD_RESTITCH) eq "arrival"}]
  set restitched {}
  foreach entry $chains {
    lassign $entry index chain
    set new [restitch $chain $by_arrival [expr {$::env(HOLD_RESTITCH) eq "near"}]]
    if {[llength $new] != [llength $chain]} {
      utl::error FLW 983 "hold_trial: chain $index has [llength $new] flops after restitching, not [llength $chain]"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $new {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # The chain end keeps its port buffer, now on the new last flop.
    set end_buffer [$block findInst "scan_out_buffer_$index"]
    set end_input [$end_buffer findITerm A]
    $end_input disconnect
    $end_input connect $previous
    lappend restitched [list $index $new]
  }
  set chains $restitched
  set wire 0
  foreach entry $chains {
    set wire [expr {$wire + [chain_length [lindex $entry 1]]}]
  }
  lassign [crossings $chains] leaf_changes gate_changes
  puts [format "hold_trial: chains restitched by %s, %d leaf changes (%d across gates), %.0f um flop to flop" \
    $::env(HOLD_RESTITCH) $leaf_changes $gate_changes [expr {double($wire) / $dbu}]]
  estimate_parasitics -placement
  report_checks -path_delay max -fields {cap fanout} -digits 1
}


# clock gate shifts
# HOLD_GATE_SHIFT holds pairs of a gate name pattern and a count. For a positive count, delay buffers
# go in front of the gate's CLK as in post_cts.tcl. For a negative one, the gate's CLK is joined to
# the input of the clock_delay buffer that drives it, that many times. The SDC is read again
# afterwards, because the port budgets count from the mean clock arrival.
if {[info exists ::env(HOLD_GATE_SHIFT)] && $::env(HOLD_GATE_SHIFT) ne ""} {
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  set removed 0
  foreach {pattern count} $::env(HOLD_GATE_SHIFT) {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      set clock_input [$inst findITerm CLK]
      for {set step 0} {$step < abs($count)} {incr step} {
        set feed [$clock_input getNet]
        if {$count > 0} {
          set buffer [odb::dbInst_create $block $delay_master hold_trial_delay_$added]
          set delayed [odb::dbNet_create $block hold_trial_delay_net_$added]
          $delayed setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $delayed
          $clock_input disconnect
          $clock_input connect $delayed
          $buffer setLocation {*}[$inst getLocation]
          $buffer setPlacementStatus PLACED
          incr added
        } else {
          set driver NULL
          foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} break
          if {[llength [$feed getITerms]] != 2} break
          set upstream [[$driver findITerm A] getNet]
          $clock_input disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $feed
          $clock_input connect $upstream
          incr removed
        }
      }
    }
  }
  puts "hold_trial: gate shift '$::env(HOLD_GATE_SHIFT)', $added delay buffers added, $removed taken out"
  estimate_parasitics -placement
  read_sdc $::env(CONSTRAINTS_DIR)/icicle_dmap_flow.sdc
  estimate_parasitics -placement
}

# repair
# HOLD_DELAY_CELLS=1 allows the kit's hold buffers HB1xp67 to HB4xp67, which the platform's don't-use
# list keeps out with every other xp cell.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
# HOLD_MARGIN in ps. ORFS exports the configured 20 ps, which post_cts.tcl replaces with 10 on the tree.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set ::env(HOLD_SLACK_MARGIN) $margin

proc short_endpoints {margin} {
  set counts {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [get_property [$path_end pin] lib_pin_name]
    dict incr counts [expr {$pin eq "SI" ? "SI" : "other"}]
  }
  return $counts
}

puts "hold_trial: endpoints under $margin ps before repair: [short_endpoints $margin]"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -hold
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr buffers [[$inst getMaster] getName]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $buffers]]
puts "hold_trial: $total hold buffers after repair to $margin ps: $buffers"
puts "hold_trial: endpoints under $margin ps after repair: [short_endpoints $margin]"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
