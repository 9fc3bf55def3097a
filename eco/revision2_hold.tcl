# Revision 2, session 2 of 4: the patched design as DEF, and the global-route guides of the patch's nets, for the
# route in a scratch session (session 3)
# The closing notes of the sign-off tool (section "ECOs") hold wires by routing the changed nets in a scratch session
# read from DEF, in which every held net is special; read from the database, that session crashed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_patched.odb eco_patched.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/eco/patch_procs.tcl

write_def $::env(RESULTS_DIR)/eco_patched.def

# The nets that session 3 routes: the patch's nets, and the old nets named in eco/route_free_nets.txt, whose wires
# stood in violations with the patch's nets in run 16's routes, or in eco_route_more_nets.txt, which a failed
# attempt of session 3 writes; session 3 routes the old ones again from the flow's guides.
set stream [open $::env(RESULTS_DIR)/eco_touched.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream
set free {}
set lines {}
foreach file [list $::env(PROJECT_DIR)/eco/route_free_nets.txt $::env(RESULTS_DIR)/eco_route_more_nets.txt] {
  if {[file exists $file]} {
    set stream [open $file]
    set lines [concat $lines [split [read $stream] "\n"]]
    close $stream
  }
}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $touched $line] >= 0} {
    utl::error FLW 943 "ECO hold: $line, named in eco/route_free_nets.txt or eco_route_more_nets.txt, is not a routed net that the patch left alone"
  }
  if {[lsearch -exact $free $line] < 0} {
    lappend free $line
  }
}
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
puts $stream [join [concat $touched $free] "\n"]
close $stream

# guides in the global router's file format: session 1's incremental global route for the patch's nets, the flow's
# for the others
set stream [open $::env(RESULTS_DIR)/eco_patched.guide w]
set nets 0
set guides 0
foreach name [concat $touched $free] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "ECO hold: net $name is not in the database"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set list [$net getGuides]
  if {[llength $list] == 0} {
    if {$pins > 1} {
      utl::error FLW 941 "ECO hold: net $name has $pins pins and no global-route guide"
    }
    continue
  }
  puts $stream [$net getName]
  puts $stream "("
  foreach guide $list {
    set box [$guide getBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    incr guides
  }
  puts $stream ")"
  incr nets
}
close $stream
utl::info FLW 942 "ECO hold: DEF written; $guides guides of $nets nets written ([llength $touched] patch nets, [llength $free] old nets from eco/route_free_nets.txt and eco_route_more_nets.txt)"
session_end "ECO hold"
