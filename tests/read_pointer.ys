# =============================================================================
# read_pointer.ys : the read-pointer miter as an AIGER model
# =============================================================================

plugin -i slang
read_slang --top read_pointer_miter cube_pkg.sv icg_model.sv clock_gate.sv tx_link.sv tx_link_mutant.sv read_pointer_miter.sv
hierarchy -top read_pointer_miter
prep -top read_pointer_miter
flatten

# Every register starts at zero, and the clock gates' latches are kept by
# modelling each clock as data on one global clock.
setundef -init -zero
clk2fflogic
async2sync
setundef -anyseq
techmap
opt -fast
dffunmap
aigmap
write_aiger -zinit -map read_pointer.map read_pointer.aig
