# Options of the place-and-route tool's repair in the timing ECO rounds

# Setup repair may size, swap like pins and buffer, and rebuilds no logic: the frozen check allows
# no other change of logic. Naming the moves also keeps the tool's repair off the clock tree.
PNR_ECO_SETUP_REPAIR_ARGS = -sequence {size swap buffer} -skip_remap

# Hold repair adds delay cells without moving cells that are placed already.
PNR_ECO_HOLD_REPAIR_ARGS = -skip_cell_moves
