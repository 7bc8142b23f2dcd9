# register arrays to flops
# Map every array to flops before synthesis widens it or merges its address and read registers into it, so that
# each flop keeps the array's name and element index for the comparison with the RTL.
memory_collect
memory_map
