`verilator_config
// Only the nets of the netlists are traced. The ports and state inside every cell and macro model would add
// several times their number to the build.
tracing_off -file "*models/*.v"

// The partition's netlist is built once for its eight copies. Inlined into each, it takes the build past half
// an hour.
no_inline -module "sched_part"
