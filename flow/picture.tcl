read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# The display controls act only in the GUI, so the view is set up and saved in
# an offscreen GUI, which closes again when the script given to it ends.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # partitions' grid by its VDD straps on M5, the top's left out
  if { ![llength $::env(PARTITIONS)] } {
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }

  # partitions and memories
  select -type Inst -name u_lane_* -highlight 5
  select -type Inst -name u_tile_fetch -highlight 5
  select -type Inst -name *.u_macro -highlight 6

  # Register clock trees are drawn down to their leaf buffers. The leaf nets
  # are left out because they would hide the placement.
  foreach net {clk hclk clock_pad_* clknet_[0-9]*} {
    select -type Net -name $net -highlight 2
  }
  select -type Inst -name clock_pad_* -highlight 2
  select -type Inst -name clkbuf_* -highlight 2

  # top's H-tree
  select -type Net -name htree_* -highlight 1
  select -type Inst -name htree_* -highlight 1

  # about 1800 pixels along the longer side, and 600 wide for the README
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr { [ord::dbu_to_microns [expr { max([$die dx], [$die dy]) }]] / 1800.0 }]
  save_image -resolution $resolution $::env(RESULTS_DIR)/final.png
  save_image -width 600 $::env(RESULTS_DIR)/final_small.png
} false
