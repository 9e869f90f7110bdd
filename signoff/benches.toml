# the directed testbenches beside the locked top-level bench; coverage and the mutant check run them
# directed testbench of the fill arrival through the east register, beside the locked top-level bench
[[extra_bench]]
top = "nma_east_tb"
files = ["build/eco/src/tb/nma_ref.sv", "build/eco/src/bench/nma_east_tb.sv"]

# directed testbench of the open-line table's victim order after a known order of use
[[extra_bench]]
top = "nma_age_tb"
files = ["build/eco/src/tb/nma_ref.sv", "build/eco/src/bench/nma_age_tb.sv"]
