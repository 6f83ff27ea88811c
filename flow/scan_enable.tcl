set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set fanout $::env(SCAN_ENABLE_FANOUT)

# The enable was kept from buffering through global placement. Should a port
# buffer or other buffers stand on it all the same, they are taken out and
# every enable pin hangs on one net again.
unset_dont_touch [get_nets scan_en]
source $::env(LAYOUT_DIR)/buffer_tree.tcl

set root [[$block findBTerm scan_en] getNet]
lassign [gather_loads $block $root] root loads removed
set load_count [llength $loads]
set ::tree_prefix scan_enable
set levels [build_tree $block $buffer_master $root $loads $fanout]
set_dont_touch [get_cells scan_enable_buffer_*]
puts "scan enable: $load_count pins behind $levels levels of buffers, $removed earlier buffers removed"
# The scan enable gets its own tree after global placement, so the port
# buffer and timing-driven placement leave it alone.
set_dont_touch [get_nets scan_en]
