# ============================================================================
# synth_registers.tcl: register arrays and names before synthesis
# ============================================================================

# Register arrays to flip-flops
# Left as memories, the transaction table's txn_acks and txn_snoop arrays are
# widened into two 64-bit words, which renames every bit, and the comparison
# with the RTL then pairs registers of equal name but different function.
memory_collect
memory_map

# Link receivers' start flags
# The four initial_done registers share their next state, and Yosys would
# merge them into link 0's. Kept apart, every receiver's credit registers
# keep a partner in the RTL.
setattr -set keep 1 c:*initial_done {t:$*dff*} %i
