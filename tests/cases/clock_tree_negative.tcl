# ==============================================================================
# clock_tree_negative.tcl  Database with 1,200 flops moved onto the bare clock
# ==============================================================================

# Scan flops are tied to the core_clk port net, past their gates and the tree.
# Nearly all were gated, so the gated share falls by about nine points.
# clock_tree.py must fail on gated_flops and on skew.
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set root  [[$block findBTerm core_clk] getNet]

set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 1200} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq $root} continue
  $clock disconnect
  $clock connect $root
  incr moved
}
puts "moved $moved flops onto the core_clk port net"
write_db $::env(NEGATIVE_ODB)
