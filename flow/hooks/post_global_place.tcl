# the chains are stitched by the cells' global places, and the spare cells placed among them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# the port buffers, fixed at their pins through global placement, are released to legalization from here
# on: the resizer may size them (scan_en's buffer became a BUFx8 on its first run), and a larger cell
# that stays fixed overlaps its neighbour (DPL-0033), while a released one moves only the few sites that
# legalization needs; they can't be kept from the resizer either, since repair then stops on the nets
# into them (RSZ-3006)
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match port_buffer_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port buffers: $released released to legalization"
