# bank macro clocks
# The tree builder would give the macros a tree of their own, clocked well ahead of the flip-flops around them. Their
# clock pins are taken off here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "[$inst getName] has no clock net"
  }
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 932 "[llength $::macro_clocks] macro clock pins taken off the tree"
