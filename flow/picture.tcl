# a picture of the final layout, drawn by OpenROAD from the DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def
save_image -width 1000 $::env(RESULTS_DIR)/final.png
