# Four-state simulator for the check scripts

# The scripts fill in {filelist} and {top}
FOUR_STATE_SIM ?= poppy sim -f {filelist} --top {top} --seed 1 --threads 4 --build-threads 4

# Simulator for the testbench runs on wrong copies of the sources
# The scripts fill in {filelist} and {top} and add the plusargs.
BENCH_SIM ?= poppy sim -f {filelist} --top {top} --seed 1 --threads 4 --build-threads 4
