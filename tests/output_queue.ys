# =============================================================================
# output_queue.ys : the output-queue miter as an AIGER model
# =============================================================================

plugin -i slang
read_slang --top output_queue_miter cube_pkg.sv round_robin_arbiter.sv flit_queue.sv flit_queue_mutant.sv response_path.sv response_path_mutant.sv output_queue_miter.sv
hierarchy -top output_queue_miter
prep -top output_queue_miter
flatten
memory_map

# Every register starts at zero, and each clock is modelled as data on one
# global clock.
setundef -init -zero
clk2fflogic
async2sync
setundef -anyseq
techmap
opt -fast
dffunmap
aigmap
write_aiger -zinit -map output_queue.map output_queue.aig
