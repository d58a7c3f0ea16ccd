# placement and routing
PNR_THREADS ?= 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit

# $(call pnr_run,SCRIPT,LOG)
pnr_run = FLOW_HOOKS=tools/hooks $(PNR) -log $(2) $(1) > /dev/null || { grep -E 'ERROR|Error|CHECK FAILED' $(2) | tail -60; exit 1; }

# stage stamps take the router's version and hooks among their inputs
PNR_VERSION = $(shell laypnr -version)
PNR_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# warnings that a read-back of the hand-off views expects from the router
PNR_EXPECTED_WARNINGS := tools/expected_warnings.txt
