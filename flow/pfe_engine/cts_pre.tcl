# Clock tree preparation

# Take the macro clock pins off the clock net
# The tree builder would put the seventeen macros on the clock gates' tree and
# balance them only coarsely against the registers. The post-tree hook gives
# each pin channel its own short chain from the ungated tree instead.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  $pin disconnect
  incr count
}
puts "cts_pre: $count macro clock pins taken off the tree"
