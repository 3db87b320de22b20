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

# timing on extracted wires, as a preview of sign-off's own extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_stage final
