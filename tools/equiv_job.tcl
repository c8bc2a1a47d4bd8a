source flow/common.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

proc quoted {items} {
  return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/net.v in/ref.v.boxes}]"
puts "verilog_design1_top: '$design'"
puts "verilog_design2_top: '$design'"
# Macro views that lie in the project are copied below the checker's folder,
# which it reads relative to itself.
set macro_files [macro_libs $macro_masters]
if {[info exists ::env(MACRO_LIB_DIR)]} {
  set macro_files [lmap file $macro_files { file join $::env(MACRO_LIB_DIR) [file tail $file] }]
}
puts "liberty_files: [quoted [concat [cell_libs ss] $macro_files]]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
set clocks clk
if {[info exists ::env(CLOCKS)]} {
  set clocks $::env(CLOCKS)
}
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: $::env(WALL)"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
