read_db $::env(CASE_IN)
set block [ord::get_db_block]

# An M4 run along the wire from slice 0's branch driver to its middle
# buffer, from pin to pin, as if the route had dropped off M6 and M7.
set driver [[$block findInst clkbuf_htree_slice0_drive] findITerm Y]
set load [[$block findInst clkbuf_htree_slice0_middle] findITerm A]
set wire [[$driver getNet] getWire]
if {$wire eq "NULL"} {
  error "[[$driver getNet] getName] has no wire"
}
set from [$driver getBBox]
set to [$load getBBox]
set y [expr {([$from yMin] + [$from yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {([$from xMin] + [$from xMax]) / 2}] $y
$encoder addPoint [expr {([$to xMin] + [$to xMax]) / 2}] $y
$encoder end

write_db $::env(CASE_OUT)
