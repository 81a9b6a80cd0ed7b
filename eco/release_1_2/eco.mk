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

# NETLIST DIFFERENCE
# The registers whose next state differs, proved by Yosys, and the gates of the patched
# netlist above the nets that the base already computes. The patch is proved equal to the
# patched netlist before it is applied.
ECO_BASE  ?= $(B)
ECO_FLOW  := $(ECO_DIR)/flow
ECO_PATCH ?= $(ECO_DIR)/patch/patch.json
ECO_LIBS   = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(ECO_DIR)/patch.key: $(ECO_SYNTH)/1_synth.v $(ECO_BASE)/1_synth.v FORCE
	$(call write_key,eco/netlist_diff.py $(filter-out FORCE,$^),CELL_LIB_SLOW MACRO_LIBS_SLOW)

$(ECO_DIR)/patch/patch.json: $(ECO_DIR)/patch.key
	@mkdir -p $(@D)
	$(TIMED) python3 eco/netlist_diff.py --base $(ECO_BASE)/1_synth.v --patched $(ECO_SYNTH)/1_synth.v \
	  $(foreach lib,$(ECO_LIBS),--liberty $(lib)) --out $(@D) > $(@D)/netlist_diff.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist_diff.log; exit 1; }

# PATCH ON THE ROUTED BASE
ECO_ENV = BUILD_DIR=$(ECO_FLOW) ECO_BASE_ODB=$(ECO_BASE)/9_fix.odb ECO_PATCH=$(ECO_PATCH) \
          ECO_SCAN_ORDER=$(ECO_BASE)/4_place.scan_order.txt ECO_SCAN_TABLE=$(ECO_BASE)/4_place.scan.txt

$(ECO_FLOW)/eco_apply.key: $(ECO_PATCH) $(ECO_BASE)/9_fix.odb FORCE
	$(call write_key,flow/common.tcl eco/apply.tcl eco/layout.tcl $(filter-out FORCE,$^),$(KIT_VARS) SIGNAL_LAYERS TIE_HI TIE_LO)

$(ECO_FLOW)/eco_apply.odb: $(ECO_FLOW)/eco_apply.key
	$(ECO_ENV) $(TIMED) $(OPENROAD) -log $(ECO_FLOW)/eco_apply.log eco/apply.tcl

.PHONY: eco-patch eco-apply
eco-patch: $(ECO_PATCH)
eco-apply: $(ECO_FLOW)/eco_apply.odb

# REPAIR
# Timing and electrical limits in every mode at every corner, on the ECO's own extraction.
$(ECO_FLOW)/9_eco.key: $(ECO_FLOW)/eco_apply.odb FORCE
	$(call write_key,flow/common.tcl flow/antenna_margin.tcl flow/eco_extract.tcl eco/repair.tcl eco/layout.tcl \
	  $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE) $<,$(CTS_VARS) CELL_LEF RCX_RULES ECO_SETUP_MARGIN \
	  ECO_HOLD_MARGIN ECO_SETUP_ROUTE_LOSS ECO_HOLD_ROUTE_LOSS)

$(ECO_FLOW)/9_eco.odb: $(ECO_FLOW)/9_eco.key
	BUILD_DIR=$(ECO_FLOW) $(TIMED) $(OPENROAD) -log $(ECO_FLOW)/9_eco.log eco/repair.tcl

# The frozen flow's routing fix, hand-off and GDS stages, run in the ECO's folder
$(ECO_FLOW)/9_fix.key: $(ECO_FLOW)/9_eco.odb FORCE
	$(call write_key,flow/route_fix.tcl flow/route_check.tcl flow/routing_marks.tcl $<,THREADS)

$(ECO_FLOW)/9_fix.odb: $(ECO_FLOW)/9_fix.key
	BUILD_DIR=$(ECO_FLOW) $(TIMED) $(OPENROAD) -log $(ECO_FLOW)/9_fix.log flow/route_fix.tcl
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -log $(ECO_FLOW)/9_fix.check.log flow/route_check.tcl

$(ECO_FLOW)/10_final.key: $(ECO_FLOW)/9_fix.odb FORCE
	$(call write_key,flow/common.tcl flow/final.tcl $<,$(KIT_VARS))

$(ECO_FLOW)/10_final.def: $(ECO_FLOW)/10_final.key
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -log $(ECO_FLOW)/10_final.log flow/final.tcl

$(ECO_FLOW)/10_final.gds: $(ECO_FLOW)/10_final.def
	$(call stream_gds,$(ECO_FLOW))

$(ECO_FLOW)/11_final.key: $(ECO_FLOW)/10_final.gds FORCE
	$(call write_key,flow/seal_fill/finish.py $(SEAL_RING) $<,$(FINISH_VARS))

$(ECO_FLOW)/11_final.gds: $(ECO_FLOW)/11_final.key
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMED) klayout -n sg13g2 -zz -r flow/seal_fill/finish.py \
	  -rd in_gds=$(ECO_FLOW)/10_final.gds -rd out_gds=$@.part -rd design_name=$(DESIGN_TOP) \
	  -rd seal_width=$(SEAL_RING_WIDTH) -rd threads=$(THREADS) > $(ECO_FLOW)/11_final.log 2>&1 \
	  || { tail -n 5 $(ECO_FLOW)/11_final.log; exit 1; }
	mv $@.part $@

.PHONY: eco-repair eco-fix eco-finish
eco-repair: $(ECO_FLOW)/9_eco.odb
eco-fix: $(ECO_FLOW)/9_fix.odb
eco-finish: $(ECO_FLOW)/11_final.gds

# TIMING BEFORE AND AFTER
# Each mode and corner of the base and of the ECO, one corner loaded per session (the three
# corners of a mode side by side), on an extraction of each database made as the ECO makes
# its own. The new flops' clock arrivals are then held to their domains at every corner.
ECO_REPORTS := $(ECO_DIR)/reports

define scene_reports
	@mkdir -p $(ECO_REPORTS)
	EXTRACT_ODB=$(2) EXTRACT_PREFIX=$(ECO_REPORTS)/$(1) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit flow/eco_extract.tcl > $(ECO_REPORTS)/$(1).extract.log 2>&1
	for mode in func shift capture; do \
	  for corner in slow typ fast; do \
	    SDC_FILE=constraints/$$mode.sdc REPORT_CORNER=$$corner REPORT_ODB=$(2) \
	    REPORT_PREFIX=$(ECO_REPORTS)/$(1).$$mode REPORT_SPEF=$(ECO_REPORTS)/$(1)_$$corner.spef \
	    $(OPENROAD) -log $(ECO_REPORTS)/$(1).$$mode.$$corner.log flow/report_corner.tcl > /dev/null & \
	  done; \
	  wait; \
	done
	for mode in func shift capture; do \
	  for corner in slow typ fast; do \
	    test -s $(ECO_REPORTS)/$(1).$$mode.$$corner.summary.txt || { echo "no summary for $(1) $$mode $$corner"; exit 1; }; \
	  done; \
	done
endef

# Like the pictures, the reports build nothing: a stage key names THREADS, so a call at another
# thread count would otherwise rebuild the flow.
.PHONY: eco-reports
eco-reports:
	@test -s $(ECO_BASE)/9_fix.odb -a -s $(ECO_FLOW)/9_fix.odb || { echo "eco-reports: run make eco-fix first"; exit 1; }
	$(call scene_reports,base,$(ECO_BASE)/9_fix.odb)
	$(call scene_reports,eco,$(ECO_FLOW)/9_fix.odb)
	python3 eco/scene_table.py $(ECO_REPORTS) > $(ECO_REPORTS)/scenes.txt
	cat $(ECO_REPORTS)/scenes.txt
	$(MAKE) --no-print-directory eco-clock-check

.PHONY: eco-clock-check
eco-clock-check:
	for corner in slow typ fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$(ECO_FLOW)/9_fix.odb REPORT_SPEF=$(ECO_REPORTS)/eco_$$corner.spef \
	  ECO_CELLS=$(ECO_FLOW)/9_eco.cells.txt $(OPENROAD) -log $(ECO_REPORTS)/clock_check.$$corner.log \
	    eco/clock_check.tcl > /dev/null || exit 1; \
	  grep -A8 "^flop " $(ECO_REPORTS)/clock_check.$$corner.log; \
	done

# SIGN-OFF OF THE ECO
# Rebuilds the base and its stage digests, applies the patches and the ECO, makes the sealed
# and filled GDS, and runs the ECO's sign-off in full and the own checks on its database. As
# make signoff, it passes while every miss stands in signoff/pending.
ECO_SIGNOFF_OUT ?= build/signoff/phecda_eco
ECO_CHECKS_DIR  ?= $(ECO_DIR)/checks
ECO_SUMMARY     := $(ECO_CHECKS_DIR)/summary.txt

.PHONY: eco-signoff eco-base
eco-base: $(B)/10_final.def
	$(MAKE) --no-print-directory stage-digests
	@echo "10_final $$(sha256sum < $(B)/10_final.def | cut -d' ' -f1)" | tee $(B)/10_final.digest

eco-signoff: eco-base $(ECO_FLOW)/11_final.gds
	@status=0; \
	signoff run signoff/phecda_eco.toml -D flow_dir=$(B) -D eco_dir=$(ECO_DIR) --out $(ECO_SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_CHAINS=$(ECO_FLOW)/eco_apply.scan.txt ROUND_TRIP_RTL=$(ECO_TREE)/rtl XCHECK_RTL=$(ECO_TREE)/rtl || true; \
	missed=$$(awk '$$3 != "PASS" {print $$1}' $(ECO_SUMMARY) | sort -u); \
	for name in $$missed; do \
	  if grep -q "^own:$$name " signoff/pending; then echo "own check $$name: open, listed"; \
	  else echo "own check $$name: failed, not listed"; status=1; fi; \
	done; \
	test -s $(ECO_SUMMARY) || status=1; \
	$(MAKE) --no-print-directory eco-reports || status=1; \
	exit $$status

# PICTURES
# The whole chip after the ECO, and a close view of the ECO's cells (flops red, logic yellow)
# among the base cells (grey) and fillers (dark)
.PHONY: eco-picture
eco-picture:
	@test -s $(ECO_FLOW)/9_fix.odb || { echo "eco-picture: run make eco-fix first"; exit 1; }
	PICTURE_ODB=$(ECO_FLOW)/9_fix.odb PICTURE_PNG=runs/route_eco.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	convert runs/route_eco.png -colors 64 PNG8:runs/route_eco.png
	python3 eco/close_view.py --def $(ECO_FLOW)/10_final.def --lef $(CELL_LEF) $(SRAM_LEF) \
	  --cells $(ECO_FLOW)/9_eco.cells.txt --out $(ECO_DIR)/eco_cells.ppm
	convert $(ECO_DIR)/eco_cells.ppm -colors 64 PNG8:runs/eco_cells.png
