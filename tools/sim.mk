# simulator used for unit benches and the reset simulation
SIMULATOR := poppy sim
SIM_THREADS ?= 2
SEED ?= 1

# $(call simulate,FILELIST,TOP,PLUSARGS)
simulate = $(SIMULATOR) --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(SEED) $(3)
