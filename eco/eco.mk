# FUNCTIONAL ECO
# The released design builds in $(B) as before. Its patched copy, with the RTL and bench
# patches of the change (eco/*.patch), is laid out under $(ECO_DIR)/tree and synthesized there
# by the frozen synthesis script. ECO_CONFIG is the change's own sign-off configuration.
ECO_DIR     ?= build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES ?= $(wildcard eco/*.patch)
ECO_CONFIG  ?= signoff/phecda_eco.toml

.PHONY: eco-tree eco-synth
eco-tree: $(ECO_DIR)/design.json

# The copy is laid anew from the checkout whenever the checkout or a patch changes.
$(ECO_DIR)/tree.key: FORCE
	@mkdir -p $(ECO_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print0 | sort -z | xargs -0 sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The copy is laid aside and then swapped in, so that a sign-off run that reads it never finds
# it half written.
$(ECO_DIR)/design.json: $(ECO_DIR)/tree.key eco/design.py
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_TREE).new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE).new < $$patch || exit 1; done
	rm -rf $(ECO_TREE)
	mv $(ECO_TREE).new $(ECO_TREE)
	python3 eco/design.py $(ECO_TREE)/design.json $(ECO_TREE) > $@

eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth BUILD_DIR=$(abspath $(ECO_SYNTH)) THREADS=$(THREADS)

# NETLIST DIFFERENCE
# The change is written by hand on the base netlist's names (eco/metal_patch.json), since
# it must map onto the spare cells. Before the layout is touched, the base netlist with the
# patch is proved equal to the patched RTL's netlist at every register and output.
ECO_BASE  ?= $(B)
ECO_FLOW  := $(ECO_DIR)/flow
ECO_PATCH ?= $(ECO_DIR)/patch/patch.json
ECO_LIBS   = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
PYTHON_OPENROAD = openroad -python -no_splash -exit

$(ECO_DIR)/patch.key: $(ECO_SYNTH)/1_synth.v $(ECO_BASE)/1_synth.v FORCE
	$(call write_key,eco/netlist_diff.py eco/metal_patch.json $(filter-out FORCE,$^),CELL_LIB_SLOW MACRO_LIBS_SLOW)

$(ECO_DIR)/patch/patch.json: $(ECO_DIR)/patch.key
	@mkdir -p $(@D)
	$(TIMED) python3 eco/netlist_diff.py --base $(ECO_BASE)/1_synth.v --patched $(ECO_SYNTH)/1_synth.v \
	  $(foreach lib,$(ECO_LIBS),--liberty $(lib)) --patch eco/metal_patch.json --out $(@D) > $(@D)/netlist_diff.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist_diff.log; exit 1; }

# SPARES ON THE ROUTED BASE
# The mapping step picks the spares, rewires them and the base pins, restitches the moved
# flop's scan links, and lists the nets to route, prune and remove.
ECO_CLOCK_MOVES ?= eco/clock_moves.txt
ECO_ENV = BUILD_DIR=$(ECO_FLOW) ECO_BASE_ODB=$(ECO_BASE)/9_fix.odb ECO_PATCH=$(ECO_PATCH) \
          ECO_SCAN_ORDER=$(ECO_BASE)/4_place.scan_order.txt ECO_SCAN_TABLE=$(ECO_BASE)/4_place.scan.txt \
          ECO_CLOCK_MOVES=$(ECO_CLOCK_MOVES)

$(ECO_FLOW)/eco_apply.key: $(ECO_PATCH) $(ECO_BASE)/9_fix.odb FORCE
	$(call write_key,eco/spare_apply.tcl eco/layout.tcl $(ECO_CLOCK_MOVES) $(filter-out FORCE,$^),TIE_HI TIE_LO)

$(ECO_FLOW)/eco_apply.odb: $(ECO_FLOW)/eco_apply.key
	@mkdir -p $(@D)
	$(ECO_ENV) $(TIMED) $(OPENROAD) -log $(ECO_FLOW)/eco_apply.log eco/spare_apply.tcl

# SCRATCH ROUTING
# The touched nets are routed in a scratch session that holds every other net as fixed
# metal, in rounds while a held neighbour must be released, and are then encoded back into
# the ECO database. The router's rounds repeat exactly at a fixed THREADS.
ECO_ROUTE_ITERATIONS ?= 20
ECO_ROUTE_ROUNDS     ?= 5

$(ECO_FLOW)/eco_route.key: $(ECO_FLOW)/eco_apply.odb FORCE
	$(call write_key,eco/metal_route.sh eco/metal_route.tcl eco/wires.py $<,THREADS TECH_LEF CELL_LEF PAD_LEF BONDPAD_LEF SRAM_LEF SIGNAL_LAYERS CLOCK_LAYERS ECO_ROUTE_ITERATIONS ECO_ROUTE_ROUNDS)

$(ECO_FLOW)/eco_route.def: $(ECO_FLOW)/eco_route.key
	BUILD_DIR=$(ECO_FLOW) OPENROAD="$(OPENROAD)" ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) $(TIMED) eco/metal_route.sh

$(ECO_FLOW)/9_eco.key: $(ECO_FLOW)/eco_route.def FORCE
	$(call write_key,eco/wire_splice.py eco/wires.py $<,)

$(ECO_FLOW)/9_eco.odb: $(ECO_FLOW)/9_eco.key
	BUILD_DIR=$(ECO_FLOW) $(PYTHON_OPENROAD) eco/wire_splice.py > $(ECO_FLOW)/9_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/9_eco.log; exit 1; }

.PHONY: eco-patch eco-apply eco-route
eco-patch: $(ECO_PATCH)
eco-apply: $(ECO_FLOW)/eco_apply.odb
eco-route: $(ECO_FLOW)/9_eco.odb

# The frozen flow's routing fix, hand-off and GDS stages, run in the ECO's folder. The last
# antenna check reads the routes after the fix.
$(ECO_FLOW)/9_fix.key: $(ECO_FLOW)/9_eco.odb FORCE
	$(call write_key,flow/route_fix.tcl flow/route_check.tcl flow/routing_marks.tcl eco/antenna_check.tcl $<,THREADS)

$(ECO_FLOW)/9_fix.odb: $(ECO_FLOW)/9_fix.key
	BUILD_DIR=$(ECO_FLOW) $(TIMED) $(OPENROAD) -log $(ECO_FLOW)/9_fix.log flow/route_fix.tcl
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -log $(ECO_FLOW)/9_fix.check.log flow/route_check.tcl
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) -log $(ECO_FLOW)/9_fix.antenna.log eco/antenna_check.tcl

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

.PHONY: eco-fix eco-finish
eco-fix: $(ECO_FLOW)/9_fix.odb
eco-finish: $(ECO_FLOW)/11_final.gds

# CORE RING SPACE (release 2.1.1)
# Release 2.1's routed database with the core ring's TopMetal2 segments spaced 5 um apart
# (eco/ring_space.py), and its hand-off views, GDS, seal ring and fill, in a folder of its own.
# Release 2.1's database stays as it is in $(ECO_FLOW), as the start of this change.
ECO_RING := $(ECO_DIR)/ring

$(ECO_RING)/9_fix.key: $(ECO_FLOW)/9_fix.odb FORCE
	$(call write_key,eco/ring_space.py $<,)

$(ECO_RING)/9_fix.odb: $(ECO_RING)/9_fix.key
	ECO_IN=$(ECO_FLOW)/9_fix.odb ECO_OUT=$@ $(PYTHON_OPENROAD) eco/ring_space.py > $(ECO_RING)/9_fix.log 2>&1 \
	  || { tail -n 20 $(ECO_RING)/9_fix.log; exit 1; }

$(ECO_RING)/10_final.key: $(ECO_RING)/9_fix.odb FORCE
	$(call write_key,flow/common.tcl flow/final.tcl $<,$(KIT_VARS))

$(ECO_RING)/10_final.def: $(ECO_RING)/10_final.key
	BUILD_DIR=$(ECO_RING) $(OPENROAD) -log $(ECO_RING)/10_final.log flow/final.tcl

$(ECO_RING)/10_final.gds: $(ECO_RING)/10_final.def
	$(call stream_gds,$(ECO_RING))

$(ECO_RING)/11_final.key: $(ECO_RING)/10_final.gds FORCE
	$(call write_key,flow/seal_fill/finish.py $(SEAL_RING) $<,$(FINISH_VARS))

$(ECO_RING)/11_final.gds: $(ECO_RING)/11_final.key
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMED) klayout -n sg13g2 -zz -r flow/seal_fill/finish.py \
	  -rd in_gds=$(ECO_RING)/10_final.gds -rd out_gds=$@.part -rd design_name=$(DESIGN_TOP) \
	  -rd seal_width=$(SEAL_RING_WIDTH) -rd threads=$(THREADS) > $(ECO_RING)/11_final.log 2>&1 \
	  || { tail -n 5 $(ECO_RING)/11_final.log; exit 1; }
	mv $@.part $@

.PHONY: eco-ring eco-ring-masks eco-ring-picture
# Close views of the ring's south-west corner in release 2.1's GDS and in release 2.1.1's.
eco-ring-picture: $(ECO_RING)/11_final.gds $(ECO_FLOW)/11_final.gds
	$(MASK_PYTHON) eco/ring_picture.py $(ECO_FLOW)/11_final.gds runs/release_2_1_ring.png
	$(MASK_PYTHON) eco/ring_picture.py $(ECO_RING)/11_final.gds runs/release_2_1_1_ring.png

eco-ring: $(ECO_RING)/11_final.gds

# Release 2.1.1's GDS against release 2.1's, layer by layer: only TopMetal2 and TopVia2 may
# differ, with their fill. The remade via cells carry TopMetal1 enclosures inside the straps
# and ring, so the mask list, which compares cell by cell, allows TopMetal1 too; the merged
# TopMetal1 drawing and its fill are then held equal on the whole chip (eco/layer_xor.py).
eco-ring-masks: $(ECO_RING)/11_final.gds $(ECO_FLOW)/11_final.gds
	$(MAKE) --no-print-directory mask-list MASK_BASE=$(ECO_FLOW)/11_final.gds MASK_ECO=$(ECO_RING)/11_final.gds \
	  MASK_OUT=$(ECO_DIR)/ring_masks MASK_ALLOW="TopMetal1 TopMetal2 TopVia2"
	$(MASK_PYTHON) eco/layer_xor.py $(ECO_FLOW)/11_final.gds $(ECO_RING)/11_final.gds --layer 126/0 --layer 126/22 \
	  > $(ECO_DIR)/ring_masks/layer_xor.txt; status=$$?; cat $(ECO_DIR)/ring_masks/layer_xor.txt; exit $$status

include eco/mask_list.mk

# DIGESTS
# Each ECO stage's database as DEF and netlist, and the hand-off DEF, so that two runs can be
# compared stage by stage (make compare-builds FIRST=... SECOND=... on the ECO folders). A GDS
# file carries its write time, so two GDS files are compared with strmcmp.
ECO_DIGEST_STAGES = eco_apply 9_eco 9_fix

.PHONY: eco-digests
eco-digests:
	@mkdir -p $(ECO_FLOW)/digests
	@echo "1_synth $$(sha256sum < $(ECO_SYNTH)/1_synth.v | cut -d' ' -f1)" > $(ECO_FLOW)/digests.txt.new
	@for stage in $(ECO_DIGEST_STAGES); do \
	  test -f $(ECO_FLOW)/$$stage.odb || { echo "$(ECO_FLOW)/$$stage.odb is missing"; exit 1; }; \
	  DIGEST_ODB=$(ECO_FLOW)/$$stage.odb DIGEST_PREFIX=$(ECO_FLOW)/digests/$$stage \
	    $(OPENROAD) -log $(ECO_FLOW)/digests/$$stage.log flow/stage_digest.tcl > /dev/null || exit 1; \
	  echo "$$stage $$(sha256sum < $(ECO_FLOW)/digests/$$stage.def | cut -d' ' -f1)" \
	    "$$(sha256sum < $(ECO_FLOW)/digests/$$stage.v | cut -d' ' -f1)" >> $(ECO_FLOW)/digests.txt.new; \
	done
	@for file in 10_final.def; do \
	  echo "$$file $$(sha256sum < $(ECO_FLOW)/$$file | cut -d' ' -f1)" >> $(ECO_FLOW)/digests.txt.new; \
	done
	@mv $(ECO_FLOW)/digests.txt.new $(ECO_FLOW)/digests.txt
	@cat $(ECO_FLOW)/digests.txt

# WIRES AND MASKS
# Every net's wires in the ECO's hand-off DEF against the base's: only the nets of the change
# may differ. The two sealed and filled GDS files are then compared layer by layer.
.PHONY: eco-wires
eco-wires: $(ECO_FLOW)/10_final.def $(ECO_BASE)/10_final.def
	python3 eco/wires.py compare --base $(ECO_BASE)/10_final.def --eco $(ECO_FLOW)/10_final.def \
	  --nets $(ECO_FLOW)/eco_route.nets.txt --out $(ECO_FLOW)/wires.txt

# TIMING BEFORE AND AFTER
# Sign-off's slack of every mode at every corner at each level, against release 2.0.2's
# release run, and the moved flop's clock arrival against its domain at every corner on the
# ECO's sign-off parasitics.
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_BASE_FIGURES = runs/figures/release_2_0_2/$(1).json

.PHONY: eco-reports eco-clock-check
eco-reports:
	@mkdir -p $(ECO_REPORTS)
	status=0; \
	$(foreach grade,$(GRADES),python3 eco/compare_figures.py --base $(call ECO_BASE_FIGURES,$(LEVEL_$(grade))) \
	  --eco $(ECO_SIGNOFF_OUT_$(grade))/report.json --out $(ECO_REPORTS)/figures_$(grade).txt || status=1;) \
	echo $$status > $(ECO_REPORTS)/status
	@$(MAKE) --no-print-directory eco-clock-check || echo 1 > $(ECO_REPORTS)/status
	@exit $$(cat $(ECO_REPORTS)/status)

eco-clock-check:
	for corner in slow typ fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$(ECO_SIGNOFF_OUT_125)/layout/final.odb \
	  REPORT_SPEF=$(ECO_SIGNOFF_OUT_125)/parasitics/$$(ls $(ECO_SIGNOFF_OUT_125)/parasitics | grep "^$$corner.*spef$$") \
	  ECO_CELLS=$(ECO_FLOW)/eco_apply.cells.txt $(OPENROAD) -log $(ECO_REPORTS)/clock_check.$$corner.log \
	    eco/clock_check.tcl > /dev/null || exit 1; \
	  grep -A8 "^flop " $(ECO_REPORTS)/clock_check.$$corner.log; \
	done

# SIGN-OFF OF THE ECO
# Rebuilds the base and its stage digests, applies the patches and the ECO, makes the sealed
# and filled GDS, compares its wires and masks with the base's, and runs the ECO's sign-off at
# both levels and the own checks on its databases. As make signoff, it passes while every miss
# stands in signoff/pending.
ECO_SIGNOFF_OUT_115 ?= build/signoff/$(LEVEL_115)_eco
ECO_SIGNOFF_OUT_125 ?= build/signoff/$(LEVEL_125)_eco
ECO_CHECKS_DIR      ?= $(ECO_DIR)/checks
ECO_SUMMARY         := $(ECO_CHECKS_DIR)/summary.txt
ECO_STATUS          := $(ECO_CHECKS_DIR)/signoff.status

.PHONY: eco-signoff eco-base eco-masks
# The base's stage digests must equal those of release 2.0.2's release run (runs/figures).
eco-base: $(B)/10_final.def $(B)/11_final.gds
	$(MAKE) --no-print-directory stage-digests
	@echo "10_final $$(sha256sum < $(B)/10_final.def | cut -d' ' -f1)" | tee $(B)/10_final.digest
	$(MAKE) --no-print-directory compare-builds FIRST=runs/figures/release_2_0_2 SECOND=$(B)

eco-masks: $(ECO_FLOW)/11_final.gds $(ECO_BASE)/11_final.gds
	$(MAKE) --no-print-directory mask-list MASK_BASE=$(ECO_BASE)/11_final.gds MASK_ECO=$(ECO_FLOW)/11_final.gds \
	  MASK_OUT=$(ECO_DIR)/masks

eco-signoff: eco-base $(ECO_FLOW)/11_final.gds $(ECO_RING)/11_final.gds
	@mkdir -p $(ECO_CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory eco-wires || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-ring-masks || status=1; \
	echo $$status > $(ECO_STATUS)
	@$(foreach grade,$(GRADES),signoff run signoff/$(LEVEL_$(grade))_eco.toml -D flow_dir=$(B) -D eco_dir=$(ECO_DIR) \
	  --out $(ECO_SIGNOFF_OUT_$(grade)) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(ECO_CHECKS_DIR)/signoff.$(grade).log 2>&1 & \
	  echo $$! > $(ECO_CHECKS_DIR)/signoff.$(grade).pid;) \
	status=$$(cat $(ECO_STATUS)); \
	for grade in $(GRADES); do \
	  wait $$(cat $(ECO_CHECKS_DIR)/signoff.$$grade.pid) || status=1; \
	  cat $(ECO_CHECKS_DIR)/signoff.$$grade.log; \
	done; \
	echo $$status > $(ECO_STATUS)
	@$(MAKE) --no-print-directory own-checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT_125) SIGNOFF_OUT_115=$(ECO_SIGNOFF_OUT_115) \
	  SIGNOFF_OUT_125=$(ECO_SIGNOFF_OUT_125) CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_CHAINS=$(ECO_FLOW)/eco_apply.scan.txt \
	  ROUND_TRIP_RTL=$(ECO_TREE)/rtl XCHECK_RTL=$(ECO_TREE)/rtl OWN_GDS=$(ECO_RING)/11_final.gds || true
	@status=$$(cat $(ECO_STATUS)); \
	missed=$$(awk '$$3 != "PASS" {print $$1}' $(ECO_SUMMARY) | sort -u); \
	for name in $$missed; do \
	  if grep -q "^own:$$name " signoff/pending; then echo "own check $$name: open, listed"; \
	  else echo "own check $$name: failed, not listed"; status=1; fi; \
	done; \
	test -s $(ECO_SUMMARY) || status=1; \
	$(MAKE) --no-print-directory eco-reports || status=1; \
	exit $$status

# PICTURES
# The whole chip after the ECO, and a close view of the change: the used spares (flop red,
# logic yellow) among the base cells (grey) and fillers (dark), with the routes of the changed
# nets by layer. Release 1.2's pictures keep their names.
ECO_PICTURES ?= runs/release_2_1_1
.PHONY: eco-picture
eco-picture:
	@test -s $(ECO_RING)/9_fix.odb || { echo "eco-picture: run make eco-ring first"; exit 1; }
	PICTURE_ODB=$(ECO_RING)/9_fix.odb PICTURE_PNG=$(ECO_PICTURES)_route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	convert $(ECO_PICTURES)_route.png -colors 64 PNG8:$(ECO_PICTURES)_route.png
	python3 eco/close_view.py --def $(ECO_FLOW)/10_final.def --lef $(CELL_LEF) $(SRAM_LEF) \
	  --cells $(ECO_FLOW)/eco_apply.cells.txt --nets $(ECO_FLOW)/eco_route.nets.txt --out $(ECO_DIR)/eco_cells.ppm
	convert $(ECO_DIR)/eco_cells.ppm -colors 64 PNG8:$(ECO_PICTURES)_cells.png

# SPARE LIST
# The spare list of the ECO's sign-off database, each used spare with its function and what
# each cluster has left.
ECO_SPARES ?= $(ECO_DIR)/spares
.PHONY: eco-spares
eco-spares:
	@mkdir -p $(ECO_SPARES)
	$(MAKE) --no-print-directory spare-list SPARE_ODB=$(ECO_SIGNOFF_OUT_125)/layout/final.odb \
	  SPARE_LIST=$(ECO_SPARES)/$(DESIGN_TOP).spares.txt
	python3 eco/spare_use.py --spares $(ECO_SPARES)/$(DESIGN_TOP).spares.txt --map $(ECO_FLOW)/eco_apply.map.txt \
	  --out $(ECO_SPARES)/$(DESIGN_TOP).spares_used.txt

# VIEWS
# The hand-off views of the ECO's database at one grade (release 2.1.1's, in $(ECO_RING)), as
# make views writes them for the base,
# with the spare list that marks each used spare beside the plain one. They are made in the
# patched tree, whose constraints are the ones that the ECO's sign-off read.
.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory -C $(ECO_TREE) views B=$(abspath $(ECO_RING)) \
	  SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT_$(GRADE))) GRADE=$(GRADE) VIEWS_DIR=$(abspath $(ECO_DIR)/views_$(GRADE))
	python3 eco/spare_use.py --spares $(ECO_DIR)/views_$(GRADE)/spares/$(DESIGN_TOP).spares.txt \
	  --map $(ECO_FLOW)/eco_apply.map.txt --out $(ECO_DIR)/views_$(GRADE)/spares/$(DESIGN_TOP).spares_used.txt

# DOCUMENTS
# The pad list, board timing and round-trip sheets of each grade from the ECO's sign-off runs
# and own checks, as make docs writes them for the base.
.PHONY: eco-docs
eco-docs:
	$(MAKE) --no-print-directory docs PAD_ODB=$(ECO_RING)/9_fix.odb SIGNOFF_OUT_115=$(ECO_SIGNOFF_OUT_115) \
	  SIGNOFF_OUT_125=$(ECO_SIGNOFF_OUT_125) CHECKS_DIR=$(ECO_CHECKS_DIR) ROUND_TRIP=$(ECO_CHECKS_DIR)/round_trip/table.txt \
	  LEVEL_115=$(LEVEL_115)_eco LEVEL_125=$(LEVEL_125)_eco
