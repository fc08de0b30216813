# Verilog netlist of a layout, read from its DEF
set lef $::env(PLATFORM_DIR)/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
