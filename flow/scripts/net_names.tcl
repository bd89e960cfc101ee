# NET NAMES
# The clk tree's nets carry the names of the buffers that drive them. A SPEF name map then holds
# that name twice, and the reader takes a node of the net (name:node) for a pin of the buffer,
# which leaves the net partly annotated. Such nets are renamed before extraction, and the layout
# is unchanged.
# The ECO sources this file on its open database, and the final stage runs it on the routed one.
set rename_file [info exists ::env(NET_NAMES_DB)]
if { $rename_file } {
  read_db $::env(NET_NAMES_DB)
}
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
if { $rename_file && $renamed > 0 } {
  write_db $::env(NET_NAMES_DB)
}
