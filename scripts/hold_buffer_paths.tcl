# the worst hold path through each input that the top's hold buffers feed, classed by where it starts and
# ends: within one clock group (the clock gate above the register, or the ungated register tree), between two
# groups, from an input port, or at a memory or tile. A report, not a check (record top_tile_lead).
# Run on a database on its placement estimate, one corner a session, as the flow sees it (derates kept):
#   CLOCK_CORNER=FF CLOCK_ODB=.../4_1_cts.odb CLOCK_TILE_LIB=.../wge_tile_fast.lib \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit scripts/hold_buffer_paths.tcl
set corner $::env(CLOCK_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(CLOCK_TILE_LIB)
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $project/constraints/wge_top_func.sdc
# as the flow repairs: with scan_en free, so that the shift paths are timed too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $project/flow/wge_top/setup.tcl
estimate_parasitics -placement
proc driver {net} { foreach i [$net getITerms] { if {[$i isOutputSignal]} { return [$i getInst] } }; return "" }
proc group_of {inst} {
  set p [$inst findITerm CLK]
  if {$p eq "NULL"} { return "block:[[$inst getMaster] getName]" }
  set net [$p getNet]
  set g ""
  for {set s 0} {$s < 60} {incr s} {
    if {[llength [$net getBTerms]]} { return [expr {$g eq "" ? "tree" : $g}] }
    set d [driver $net]
    if {$d eq ""} { return "?" }
    set m [[$d getMaster] getName]
    if {[string match ICG* $m]} { if {$g eq ""} {set g [$d getName]}; set net [[$d findITerm CLK] getNet]; continue }
    set net [[$d findITerm A] getNet]
  }
  return "?"
}
# endpoints behind hold buffers
set ends {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set queue [list [[$inst findITerm Y] getNet]]
  set seen 0
  while {[llength $queue] && $seen < 50} {
    set queue [lassign $queue net]
    incr seen
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      set i [$it getInst]
      set m [[$i getMaster] getName]
      if {[string match hold* [$i getName]] || [string match BUF* $m] || [string match INV* $m]} {
        set o [$i findITerm Y]
        if {$o ne "NULL" && [$o getNet] ne "NULL"} { lappend queue [$o getNet] }
      } else {
        dict set ends "[$i getName]/[[$it getMTerm] getName]" 1
      }
    }
  }
}
puts "endpoints [dict size $ends]"
set stats {}
set pairs {}
set n 0
dict for {pin x} $ends {
  set p [get_pins -quiet $pin]
  if {$p eq ""} continue
  set pe [find_timing_paths -path_delay min -through $p]
  if {$pe eq ""} { dict incr stats "unconstrained -"; continue }
  set sp [get_property $pe startpoint]
  set ep [get_property $pe endpoint]
  set pinname [$ep port_name]
  set ep_inst [sta::sta_to_db_inst [$ep instance]]
  set eg [group_of $ep_inst]
  if {[$sp is_top_level_port]} {
    set kind port
  } else {
    set sinst [sta::sta_to_db_inst [$sp instance]]
    if {$sinst eq "NULL"} { set kind other } else {
      set sg [group_of $sinst]
      if {[string match block:* $sg] || [string match block:* $eg]} { set kind macro_or_tile
      } elseif {$sg eq $eg} { set kind same_group } else { set kind cross_group }
    }
  }
  regsub {\[.*} $pinname {} pinname
  dict incr stats "$kind $pinname"
  if {$kind eq "cross_group" || $kind eq "same_group"} { dict incr pairs "$kind [group_of $sinst] -> $eg" }
  incr n
}
puts "classified $n"
if {$n == 0} { error "hold_buffer_paths: no endpoint classified" }
dict for {k v} $stats { puts "hold endpoint class $k $v" }
set rows {}
dict for {k v} $pairs { lappend rows [list $v $k] }
foreach r [lrange [lsort -integer -decreasing -index 0 $rows] 0 25] { puts "hold pair [lindex $r 0] [lindex $r 1]" }
