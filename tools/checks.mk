# router and simulator behind the checks in scripts/checks.mk
CHECK_THREADS ?= 4
CHECK_ROUTER := laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIMULATOR := poppy sim --threads $(CHECK_THREADS)

# $(call check_layout,SCRIPT,LOG)
check_layout = $(CHECK_ROUTER) $(1) > $(2) 2>&1

# $(call check_simulate,TOP,FILES,LOG[,DEFINES,INCLUDE_DIR])
# Cells run without their specify blocks, from unknown states, and the simulator exits 1 on $$error.
check_simulate = $(CHECK_SIMULATOR) -nospecify --top $(1) $(addprefix -D,$(4)) $(addprefix +incdir+,$(5)) \
  --seed $(SEED) $(2) > $(3) 2>&1
