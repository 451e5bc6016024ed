# the tree builder would put the memories on one macro tree with the tiles, clocked well ahead of
# the registers, so their clock pins leave the net now and join the register tree after it is built

set block [ord::get_db_block]
set detached [open $::env(OBJECTS_DIR)/memory_clock_pins.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
close $detached

# the tiles take their clock from a branch of their own, built after the tree (clock.tcl)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wge_tile"} {
    [$inst findITerm clk] disconnect
  }
}
