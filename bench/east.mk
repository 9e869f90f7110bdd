EAST_BUILD = build/bench-east
EAST_FILES = tb/nma_ref.sv bench/nma_east_tb.sv
EAST_RTL = $(wildcard rtl/*.v) $(wildcard sim/*.v)
EAST_TOP = nma_east_tb
EAST_THREADS ?= 4
EAST_ARGS ?=
