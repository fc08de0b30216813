# Clock tree and timing repair of release 1.2

# clock_groups.tcl makes the leaf drivers and gate copies before the tree builder runs, and the
# tree builder makes the trunk down to the leaf drivers.
export PRE_CTS_TCL  = $(FLOW_DIR)/1_2/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/1_2/cts.tcl

# Transfer groups: reach and span in um
export CLOCK_PAIR_REACH = 60
export CLOCK_GROUP_SPAN = 20

# Leaf groups: registers and span in um, and gate copies of the lone registers for each leaf
export CLOCK_LEAF_REGISTERS = 64
export CLOCK_LEAF_SPAN      = 24
export CLOCK_LEAF_PINS      = 16
export CLOCK_LEAF_CELL      = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_SIZES     = 8 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 64 BUFx12f_ASAP7_75t_L

# Gate copies: registers of a transfer leaf's copy, and of a lone run within its span in um, and
# the cell for each count
export CLOCK_GATE_REGISTERS = 8
export CLOCK_LONE_REGISTERS = 16
export CLOCK_RUN_SPAN       = 15
export CLOCK_GATE_SIZES     = 2 ICGx1_ASAP7_75t_L 5 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L \
                              16 ICGx5_ASAP7_75t_L
export CLOCK_FREE_SIZES     = 2 BUFx2_ASAP7_75t_L 5 BUFx3_ASAP7_75t_L 8 BUFx4_ASAP7_75t_L 12 BUFx5_ASAP7_75t_L \
                              16 BUFx6f_ASAP7_75t_L

# Least distance of a macro clock lead from either end of its window, in ps
export CLOCK_WINDOW_MARGIN = 10

# Bound on the skew of a zero-logic transfer at FF before hold repair, in ps
export PAIR_SKEW_BOUND = 8

# Root of the trunk
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
