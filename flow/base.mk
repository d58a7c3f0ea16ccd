# A metal-only change patches a released layout. The release is rebuilt in a copy of this tree with the change taken
# out again (BASE_CHANGE, a patch of the RTL and benches; none rebuilds the tree as it stands) and must equal the
# release's layouts byte for byte (BASE_DIGESTS) before the change is patched into it.
BASE_TREE := build/base
BASE_CHANGE ?=
BASE_DIGESTS ?= eco/release_1_6.sha256
BASE_FILES := Makefile flow tools scripts constraints designs design.json models rtl tb tests model

# releases are built at eight threads, and their layouts repeat only at that count
base_settings := PNR_THREADS=8 SYNTH_THREADS=8 LAYOUT_FINAL=flow

base_outputs_jrx_lane := $(addprefix $(BASE_TREE)/build/jrx_lane/,6_final.def 6_final.v jrx_lane.gds)
base_outputs_gazelle_jrx := $(addprefix $(BASE_TREE)/build/gazelle_jrx/,6_final.def 6_final.v gazelle_jrx.gds) \
  $(BASE_TREE)/build/jrx_lane/jrx_lane_SS.lib

.PHONY: base-tree base

base-tree:
	mkdir -p $(BASE_TREE)
	rsync -a --checksum --delete --exclude /build $(BASE_FILES) $(BASE_TREE)/
	$(if $(BASE_CHANGE),cd $(BASE_TREE) && patch -R -p1 -s --no-backup-if-mismatch < $(abspath $(BASE_CHANGE)))

# The copy's own stamps keep its stages from running again, and the digests are checked on every call.
$(base_outputs_jrx_lane) &: FORCE | base-tree
	$(MAKE) -C $(BASE_TREE) --no-print-directory route-jrx_lane $(base_settings)
	python3 scripts/layout_digest.py --root $(BASE_TREE) --select build/jrx_lane/ --check $(BASE_DIGESTS)

$(base_outputs_gazelle_jrx) &: FORCE | base-tree $(base_outputs_jrx_lane)
	$(MAKE) -C $(BASE_TREE) --no-print-directory route-gazelle_jrx $(base_settings)
	python3 scripts/layout_digest.py --root $(BASE_TREE) --select build/gazelle_jrx/ --check $(BASE_DIGESTS)

base: $(base_outputs_jrx_lane) $(base_outputs_gazelle_jrx)
