# Fill and final files

# Filler cells only: decap cells placed after routing can break the spacing to its wires. The
# platform adds a decap list for every threshold, so the list is overridden.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
