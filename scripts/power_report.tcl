# libraries, layout and parasitics
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# classes
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

proc instance_class {instance} {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {$cell eq "wge_tile"} {
    return tile_view
  }
  if {[string match fake* $cell]} {
    return memory_view
  }
  if {[dict exists $::registers $name]} {
    return sequential
  }
  if {[regexp {^hold\d+$} $name] && [string match BUF* $cell]} {
    return hold
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs [sta::is_clock $pin]
    } else {
      lappend outputs [sta::is_clock $pin]
    }
  }
  # the tree's dummy loads drive nothing, so they count by their inputs
  if {[llength $outputs] && 0 ni $outputs} {
    return clock
  }
  if {![llength $outputs] && [llength $inputs] && 0 ni $inputs} {
    return clock
  }
  return logic
}

set classes {logic sequential clock hold tile_view memory_view}
set members [dict create]
foreach class $classes {
  dict set members $class {}
}

# taps, fillers and decaps have no Liberty view and no signal pin
set cells {}
set physical 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] ne "NULL"} {
    lappend cells $instance
    dict lappend members [instance_class $instance] $instance
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      error "no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
  incr physical
}
puts "power cells [llength $cells], physical only $physical"

proc sum_power {instances} {
  set sums {0.0 0.0 0.0}
  foreach instance $instances {
    lassign [sta::instance_power $instance $::scene] internal switching leakage
    lset sums 0 [expr {[lindex $sums 0] + $internal}]
    lset sums 1 [expr {[lindex $sums 1] + $switching}]
    lset sums 2 [expr {[lindex $sums 2] + $leakage}]
  }
  return $sums
}

set result [open $::env(POWER_RESULT) w]
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)

  # annotation, pin by pin
  set origins [dict create]
  set partial {}
  set outside {}
  foreach instance $cells {
    set whole 1
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      lassign [get_property $pin activity] density duty origin
      dict incr origins $origin
      if {$origin ni {saif constant}} {
        set whole 0
        lappend outside [get_full_name $pin] $origin $density $duty
      }
    }
    if {!$whole} {
      lappend partial $instance
    }
  }
  dict for {origin count} $origins {
    puts $result "pins\t$scope\t$origin\t$count"
  }
  foreach instance $partial {
    puts $result "partial\t$scope\t[get_full_name $instance]\t[expr [join [sum_power [list $instance]] +]]"
  }
  foreach {pin origin density duty} $outside {
    puts $result "outside\t$scope\t$pin\t$origin\t$density\t$duty"
  }

  foreach class $classes {
    set instances [dict get $members $class]
    lassign [sum_power $instances] internal($class) switching($class) leakage($class)
  }

  # the flops again with their data and output pins held still, which leaves the internal power of their
  # clock pins. the duty is kept because those tables depend on state. every change of activity starts a
  # new propagation, so all duties are read before the first is set.
  set duties {}
  foreach register [dict get $members sequential] {
    foreach pin [get_pins -quiet -of_objects $register] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [sta::is_clock $pin]} {
        continue
      }
      lappend duties $pin [lindex [get_property $pin activity] 1]
    }
  }
  set overridden {}
  foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
    lappend overridden $pin
  }
  set clock_pins [lindex [sum_power [dict get $members sequential]] 0]
  unset_power_activity -pins $overridden

  foreach class $classes {
    set internal_power $internal($class)
    if {$class eq "sequential"} {
      set internal_power [expr {$internal_power - $clock_pins}]
    }
    puts $result "class\t$scope\t$class\t[llength [dict get $members $class]]\t$internal_power\t$switching($class)\t$leakage($class)"
  }
  puts $result "class\t$scope\tregister_clock\t[llength [dict get $members sequential]]\t$clock_pins\t0.0\t0.0"
  puts "power scope $scope done"
}
close $result
puts "power finished"
