lassign $argv folder database project
set level [file tail $folder]

set contents {
  .gds "layout, GDSII"
  .lef "abstract, LEF 5.8"
  _SS.lib "timing model, SS 0.63 V 100 C"
  _TT.lib "timing model, TT 0.70 V 25 C"
  _FF.lib "timing model, FF 0.77 V 0 C"
  _SS_early.lib "timing model, SS, early clock-to-output arcs for read_liberty -min"
  _TT_early.lib "timing model, TT, early clock-to-output arcs for read_liberty -min"
  _FF_early.lib "timing model, FF, early clock-to-output arcs for read_liberty -min"
  _pg.v "netlist of every cell, fill, tap and decap included, with VDD and VSS"
  .v "netlist of the logic cells, without physical-only cells or supplies"
  .spef "parasitics, the kit's single extraction corner, for SS, TT and FF alike"
  _func.sdc "constraints, functional mode"
  _shift.sdc "constraints, scan shift mode"
}

# source of record
set commit [exec git -C $project rev-parse HEAD]
set changes [exec git -C $project status --porcelain]
set tree [expr {$changes eq "" ? "clean" : "with uncommitted changes"}]
set version [exec openroad -version]
set stamp [clock format [file mtime $database] -format "%Y-%m-%d %H:%M:%S"]
set database_sum [lindex [exec sha256sum $database] 0]

set lines {}
lappend lines "$level hand-off views, written by make handoff"
lappend lines ""
lappend lines "database  $database"
lappend lines "stage     [file rootname [file tail $database]], routed, written $stamp"
lappend lines "sha256    $database_sum"
lappend lines "commit    $commit, $tree"
lappend lines "openroad  $version"
lappend lines ""
lappend lines [format "%-22s %11s  %-64s  %s" file bytes sha256 contents]

set files [lsort [glob -nocomplain -tails -directory $folder *]]
set expected [dict create]
foreach {suffix text} $contents {
  dict set expected $level$suffix $text
}
foreach name $files {
  if {$name eq "MANIFEST.txt"} {
    continue
  }
  if {![dict exists $expected $name]} {
    error "handoff: $folder/$name is not a hand-off view"
  }
  if {[file size $folder/$name] == 0} {
    error "handoff: $folder/$name is empty"
  }
  set sum [lindex [exec sha256sum $folder/$name] 0]
  lappend lines [format "%-22s %11d  %-64s  %s" $name [file size $folder/$name] $sum [dict get $expected $name]]
  dict unset expected $name
}
if {[dict size $expected]} {
  error "handoff: $folder lacks [join [dict keys $expected] {, }]"
}

set manifest [open $folder/MANIFEST.txt w]
puts $manifest [join $lines "\n"]
close $manifest
puts [join $lines "\n"]
