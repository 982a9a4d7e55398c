# Planted fault for the metal-only change's rule check: an obstruction over one wire of a net of
# the change, which the check must report as a short
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set planted 0
foreach net [$block getNets] {
  if {![string match metal_* [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      puts "planted an obstruction over [$net getName] on [[$shape getTechLayer] getName]"
      set planted 1
      break
    }
  }
  if {$planted} {
    break
  }
}
if {!$planted} {
  puts "no wire of the change to plant a fault on"
  exit 1
}
write_db $::env(FLOW_OUT)
