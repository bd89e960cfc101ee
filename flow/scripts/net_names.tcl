# NET NAMES
# The clk tree's nets carry the names of the buffers that drive them. A SPEF name map then holds
# that name twice, and the reader takes a node of the net (name:node) for a pin of the buffer,
# which leaves the net partly annotated. Such nets are renamed before extraction, and the layout
# is unchanged.
read_db $::env(NET_NAMES_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"
if { $renamed > 0 } {
  write_db $::env(NET_NAMES_DB)
}
