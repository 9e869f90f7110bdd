AGE_BUILD = build/bench-age
AGE_FILES = tb/nma_ref.sv bench/nma_age_tb.sv
AGE_RTL = $(wildcard rtl/*.v) $(wildcard sim/*.v)
AGE_TOP = nma_age_tb
AGE_THREADS ?= 4
AGE_ARGS ?=
