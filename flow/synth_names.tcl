# Register arrays to flip-flops, before synthesis widens them

# Yosys merges the words of an array that is written as a whole into wider rows
# (opt_mem_widen), and the flip-flops are then named by row and bit. Mapped here,
# each keeps its element and bit name, which the RTL comparison pairs by.
# Tcl's own proc command hides the Yosys pass of that name.
yosys proc
memory_collect
memory_map
