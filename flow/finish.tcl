source flow/settings.tcl
source flow/common.tcl

read_views
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $flow_sdc

# extraction drops the router's patches, so the views are written first
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# gds from the kit's layouts, with pins on the datatypes that the kit's decks read
exec $::env(PYTHON_EXE) flow/def2gds.py $build_dir/final.def $build_dir/final.gds $top \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
    $tech_lef $cell_lef $sram_lef $cell_gds $sram_gds >@ stdout 2>@ stderr

# timing on extracted wires at sign-off's rc corners
extract_corners final
read_corner_parasitics final
report_stage final
