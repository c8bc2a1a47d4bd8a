lassign [core_box_um] core_left core_bottom core_right core_top

# SRAMS
# Bank 0 takes the west column and bank 1 the east one, the tag SRAM above
# the data SRAM. Every SRAM has its pins on one side edge, so the west column
# is mirrored and all pins face the logic in the middle.
set tag_macros [macro_instances fakeram7_256x34]
set data_macros [macro_instances fakeram_256x64]
if {[llength $tag_macros] != 2 || [llength $data_macros] != 2} {
  error "expected two tag and two data SRAMs, found $tag_macros $data_macros"
}

set tag_height 42.0
set tag_width 8.93
set data_width 16.72

# place_macro moves each SRAM onto the M4 tracks of its pins, so the tag SRAMs
# are asked for a little below the core top to stay inside it.
set tag_bottom [expr {$core_top - $tag_height - 0.05}]

place_macro -macro_name [lindex $data_macros 0] -orientation MY -location [list $core_left $core_bottom]
place_macro -macro_name [lindex $tag_macros 0] -orientation MY -location [list $core_left $tag_bottom]
place_macro -macro_name [lindex $data_macros 1] -orientation R0 -location [list [expr {$core_right - $data_width}] $core_bottom]
place_macro -macro_name [lindex $tag_macros 1] -orientation R0 -location [list [expr {$core_right - $tag_width}] $tag_bottom]

# HOLD BUFFER ROOM
# The SRAM inputs need about 50 ps of hold at every corner, about five buffers
# an input.
set pin_strip 2.0
keep_pin_strips [concat $tag_macros $data_macros] $pin_strip

# PINS
# Requests arrive on the north face and notifications leave from the south
# face, both over the logic between the SRAM columns. Clock, reset and scan
# pins are on the north face too, the scan pins at its west end.
set logic_left [expr {$core_left + $data_width + $pin_strip}]
set logic_right [expr {$core_right - $data_width - $pin_strip}]
set logic_middle [expr {($logic_left + $logic_right) / 2}]

set_io_pin_constraint -region top:$logic_left-[expr {$logic_left + 3}] -pin_names [port_names {scan_en scan_in scan_out}]
set_io_pin_constraint -region top:[expr {$logic_left + 3}]-[expr {$logic_middle - 2}] -group -order \
  -pin_names [port_names {hdr_valid hdr_peer[*] hdr_tag[*] hdr_slot[*] hdr_eager hdr_length_high[*] hdr_credit post_done}]
set_io_pin_constraint -region top:[expr {$logic_middle - 2}]-[expr {$logic_middle + 2}] -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region top:[expr {$logic_middle + 2}]-$logic_right -group -order \
  -pin_names [port_names {grant_valid grant_peer[*] grant_tag[*] grant_record[*] grant_credit grant_dropped}]

set_io_pin_constraint -region bottom:$logic_left-$logic_right -group -order \
  -pin_names [port_names {note_valid note_fetch note_peer[*] note_slot[*] note_record[*] note_credit op_valid op_retire op_fetch op_peer[*] op_credit}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
