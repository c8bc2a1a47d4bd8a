lassign [core_box_um] core_left core_bottom core_right core_top

# SRAMS
# The two descriptor SRAMs face each other across a channel in the middle,
# which holds the descriptor path of both banks: write queue, record merge and
# output buffer. The list and allocation logic fills the two sides, and each
# bank's link SRAM stands at mid height of a side edge, facing it, so that the
# band ports at the ends of the west face meet logic, not a macro. The channel
# is 30 um wide: at 24 um the placer drew the west bank's descriptor logic to
# a centre 2.8 um inside its SRAM, which then no longer faced it.
set desc_macros [macro_instances fakeram_256x128]
set link_macros [macro_instances fakeram7_256x34]
if {[llength $desc_macros] != 2 || [llength $link_macros] != 2} {
  error "expected two descriptor and two link SRAMs, found $desc_macros $link_macros"
}

set desc_width 16.72
set desc_height 84.0
set link_width 8.93
set link_height 42.0
set channel 30.0

set middle_x [expr {($core_left + $core_right) / 2}]
set desc_bottom [expr {($core_bottom + $core_top - $desc_height) / 2}]
set link_bottom [expr {($core_bottom + $core_top - $link_height) / 2}]

place_macro -macro_name [lindex $desc_macros 0] -orientation MY -location [list [expr {$middle_x - $channel / 2 - $desc_width}] $desc_bottom]
place_macro -macro_name [lindex $desc_macros 1] -orientation R0 -location [list [expr {$middle_x + $channel / 2}] $desc_bottom]
place_macro -macro_name [lindex $link_macros 0] -orientation MY -location [list $core_left $link_bottom]
place_macro -macro_name [lindex $link_macros 1] -orientation R0 -location [list [expr {$core_right - $link_width}] $link_bottom]

# HOLD BUFFER ROOM
# The SRAM inputs need about 50 ps of hold at every corner, about five buffers
# an input.
set pin_strip 2.0
keep_pin_strips [concat $desc_macros $link_macros] $pin_strip

# PINS
# Host descriptors enter on the north face and wire descriptors leave from the
# south face, over the channel between the descriptor SRAMs. The top's bands
# reach the west face above and below the match partitions: the north band
# (slot feed, post records, covers, charge requests, eager releases) in the
# top rows and the south band (notifications and operations) in the bottom
# rows. Clock and reset enter at the west end of the north face, and the scan
# pins at the west end of the south face, nearest the top's scan ports.
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set west_logic [expr {$core_left + $link_width + $pin_strip}]

set_io_pin_constraint -region top:$west_logic-[expr {$west_logic + 4}] -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region top:[expr {$middle_x - 12}]-[expr {$middle_x + 12}] -group -order \
  -pin_names [port_names {desc_in_valid desc_in_ready desc_in_enable desc_in_data[*]}]

set_io_pin_constraint -region bottom:$west_logic-[expr {$west_logic + 4}] -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:[expr {$middle_x - 12}]-[expr {$middle_x + 12}] -group -order \
  -pin_names [port_names {desc_out_valid desc_out_ready desc_out_data[*]}]

set_io_pin_constraint -region left:[expr {$die_top - $band_height}]-[expr {$die_top - 0.5}] \
  -pin_names [port_names {slot_valid slot_id[*] slot_credit post_valid post_peer[*] post_kind[*] cover_valid cover_refused cover_slot[*] cover_peer[*] retry_valid retry_peer[*] check_valid check_slot[*] check_peer[*] check_length[*] eager_done_valid eager_done_part[*]}]
set_io_pin_constraint -region left:[expr {$die_bottom + 0.5}]-[expr {$die_bottom + $band_height}] \
  -pin_names [port_names {n0_* n1_* op0_* op1_* op2_* op3_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
