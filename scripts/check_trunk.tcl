# Layers of the clk trunk: routed wires, or global-route guides before detailed routing
#
# Needs CHECK_ODB. Run: openroad -exit -no_splash scripts/check_trunk.tcl

set trunk_layers {M5 M6 M7}
set least_share 0.95

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB is not set or does not exist"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk nets
# The trunk runs from the port to the inputs of the last buffer level: every net of the clk
# tree, behind clock gates too, whose loads are all buffers or inverters.
set trunk {}
set seen {}
set queue [list [$block findNet clk]]
if {[lindex $queue 0] eq "NULL"} {
  puts "FAIL: no net clk"
  exit 1
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set buffers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      incr others
      continue
    }
    if {[string match ICG* $master]} {
      incr others
    } else {
      incr buffers
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$buffers && !$others} {
    lappend trunk $net
  }
}
if {![llength $trunk]} {
  puts "FAIL: clk has no trunk net (no clock tree in this database)"
  exit 1
}

# Center-line length of a wire segment or guide box; a via or a one-tile guide counts nothing.
proc box_length {box} {
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  return [expr {max($width, $height) - min($width, $height)}]
}

# length by layer
# Segments off the trunk layers shorter than half a micron are counted apart as well: they are
# the detailed router's steps down to the buffers' pins.
set stub_length [expr {$dbu / 2}]
set stubs 0
set stub_total 0
set lengths {}
set routed 0
set guided 0
set unmeasured {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $trunk {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set segment [odb::dbWirePathShape_shape_get $shape]
        if {[$segment isVia]} continue
        set layer [[$segment getTechLayer] getName]
        set length [box_length [$segment getBox]]
        dict incr lengths $layer $length
        if {$layer ni $trunk_layers && $length < $stub_length} {
          incr stubs
          incr stub_total $length
        }
      }
    }
  } elseif {[llength [$net getGuides]]} {
    incr guided
    foreach guide [$net getGuides] {
      dict incr lengths [[$guide getLayer] getName] [box_length [$guide getBox]]
    }
  } else {
    lappend unmeasured [$net getName]
  }
}

puts "check_trunk: [llength $trunk] trunk nets, $routed routed, $guided from guides"
if {[llength $unmeasured]} {
  puts "FAIL: [llength $unmeasured] trunk nets have neither wires nor guides (not routed yet?): [lrange $unmeasured 0 4]"
  exit 1
}

set total 0
set on_trunk_layers 0
foreach layer [lsort -dictionary [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  puts [format "check_trunk: %-3s %9.1f um" $layer [expr {$length / double($dbu)}]]
  incr total $length
  if {$layer in $trunk_layers} {
    incr on_trunk_layers $length
  }
}
if {$total == 0} {
  puts "FAIL: the trunk has no wire length"
  exit 1
}
set share [expr {double($on_trunk_layers) / $total}]
puts [format "check_trunk: %d segments under 0.5 um off %s, %.1f um" $stubs [join $trunk_layers -] [expr {$stub_total / double($dbu)}]]
puts [format "check_trunk: %.1f%% of %.1f um on %s" [expr {100 * $share}] [expr {$total / double($dbu)}] [join $trunk_layers -]]
if {$share < $least_share} {
  puts [format "FAIL: %.1f%% of the trunk on %s, under %.0f%%" [expr {100 * $share}] [join $trunk_layers -] [expr {100 * $least_share}]]
  exit 1
}
puts "check_trunk: pass"
