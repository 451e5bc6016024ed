# tiles and memories by master and hierarchy index

source $::env(BLOCK_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set unplanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set key ""
  if {$master eq "wge_tile" && [regexp {g_tile\[(\d+)\]} $plain -> index]} {
    set key tile,$index
  } elseif {$master eq "fakeram_256x64" && [regexp {g_(x|dy)bank\[(\d+)\]} $plain -> kind index]} {
    set key memory,${kind}bank$index
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_accbank\[(\d+)\]} $plain -> index]} {
    set key memory,accbank$index
  } elseif {[[$inst getMaster] isBlock]} {
    lappend unplanned "$name ($master)"
    continue
  } else {
    continue
  }
  if {![info exists plan($key)]} {
    lappend unplanned "$name ($master)"
    continue
  }
  lassign $plan($key) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
if {[llength $unplanned]} {
  error "macros without a place in the plan: $unplanned"
}

# pin channels stay free for the memories' wires and hold buffers
proc soft_blockage {x0 y0 x1 y1} {
  upvar 1 dbu dbu block block
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

lassign $plan(memory,xbank0) west top_y
lassign $plan(memory,dybank0) - bottom_y
set gap [expr {$plan(pin_channel,lower) / 2}]
soft_blockage [expr {$plan(half) - $gap}] $bottom_y [expr {$plan(half) + $gap}] [expr {$top_y + $line_height}]

foreach {west east} {xbank4 xbank5 xbank6 xbank7} {
  lassign $plan(memory,$west) x0 y0
  lassign $plan(memory,$east) x1
  soft_blockage [expr {$x0 + $line_width}] $y0 $x1 [expr {$y0 + $line_height}]
}
foreach {west east} {accbank0 accbank1 accbank2 accbank3} {
  lassign $plan(memory,$west) x0 y0
  lassign $plan(memory,$east) x1
  soft_blockage [expr {$x0 + $acc_width}] $y0 $x1 [expr {$y0 + $acc_height}]
}

source $::env(BLOCK_DIR)/notch_keepout.tcl
