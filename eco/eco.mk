# RELEASE 1.2 ECO
# The frozen design of release 1.1.1 builds in $(B) as before. Its patched copy, with the RTL
# and bench changes of eco/, is laid out under $(ECO_DIR)/tree and synthesized there by the
# frozen synthesis script.
ECO_DIR     ?= build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-tree eco-synth
eco-tree: $(ECO_DIR)/design.json

# The copy is laid anew from the checkout whenever the checkout or a patch changes.
$(ECO_DIR)/tree.key: FORCE
	@mkdir -p $(ECO_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print0 | sort -z | xargs -0 sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/design.json: $(ECO_DIR)/tree.key eco/design.py
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_TREE)/design.json $(ECO_TREE) > $@

eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth BUILD_DIR=$(abspath $(ECO_SYNTH)) THREADS=$(THREADS)
