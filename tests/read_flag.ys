# =============================================================================
# read_flag.ys : the read-flag miter as an AIGER model
# =============================================================================

plugin -i slang
read_slang --top read_flag_miter cube_pkg.sv icg_model.sv clock_gate.sv tx_link.sv tx_link_mutant.sv read_flag_miter.sv
hierarchy -top read_flag_miter
prep -top read_flag_miter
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
write_aiger -zinit -map read_flag.map read_flag.aig
