THREADS     ?= 8
DESIGN_JSON ?= design.json
SDC_FILE    ?= constraints/func.sdc
BUILD_DIR   ?= build/flow

include flow/config.mk

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export THREADS SDC_FILE BUILD_DIR DESIGN_TOP RTL_FILES

B        := $(BUILD_DIR)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED     = /usr/bin/time -f '%e s, %M kB' -o $(basename $@).time

.PHONY: all synth units floorplan pdn place repair detail flow ci-flow check picture \
        model cases bench early ci ci-lock ci-bench ci-early clean-flow FORCE
all: flow

# STAGE KEYS
# A key holds the hashes of the files a stage reads and the values of the settings it uses,
# and is rewritten only when they change. Stages depend on keys, never on file times, so a
# fresh checkout rebuilds nothing that exists and a change reruns the stages from its own on.
KIT_VARS       = THREADS DESIGN_TOP CELL_LIB_SLOW MACRO_LIBS_SLOW
SYNTH_VARS     = $(KIT_VARS) ABC_DELAY_PS DONT_USE_CELLS TIE_HI TIE_LO ABC_DRIVER_CELL ABC_LOAD_FF
FLOORPLAN_VARS = $(KIT_VARS) TECH_LEF CELL_LEF PAD_LEF BONDPAD_LEF SRAM_NAME SRAM_LEF TIE_HI TIE_LO \
                 CORE_UTILIZATION CORE_WIDTH SEAL_RING_WIDTH RING_TO_PAD PAD_SPACER PAD_FILLERS \
                 MACRO_HALO CORE_RING_WIDTH CORE_RING_SPACING CORE_RING_OFFSET
PDN_VARS       = $(KIT_VARS) SRAM_NAME MACRO_HALO CORE_RING_WIDTH CORE_RING_SPACING CORE_RING_OFFSET \
                 STRAP_WIDTH STRAP_PITCH MACRO_STRIPE_WIDTH MACRO_STRIPE_PITCH
TIMING_VARS    = $(KIT_VARS) SDC_FILE RC_SCRIPT DONT_USE_CELLS SIGNAL_LAYERS
PLACE_VARS     = $(TIMING_VARS) PLACE_DENSITY CELL_PADDING
REPAIR_VARS    = $(TIMING_VARS) SETUP_MARGIN MAX_BUFFER_PERCENT
DETAIL_VARS    = $(TIMING_VARS)

define write_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(foreach name,$(2),$(name)=$($(name)))' >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(B)/1_synth.key: FORCE
	$(call write_key,flow/synth.tcl flow/synth_read.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_VARS))
$(B)/1_units.key: FORCE
	$(call write_key,flow/synth_units.tcl flow/synth_read.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_VARS))
$(B)/2_floorplan.key: $(B)/1_synth.v FORCE
	$(call write_key,flow/common.tcl flow/floorplan.tcl flow/pad_order.tcl flow/pads.tcl flow/macros.tcl $<,$(FLOORPLAN_VARS))
$(B)/3_pdn.key: $(B)/2_floorplan.odb FORCE
	$(call write_key,flow/common.tcl flow/pdn.tcl $<,$(PDN_VARS))
$(B)/4_place.key: $(B)/3_pdn.odb FORCE
	$(call write_key,flow/common.tcl flow/place.tcl flow/port_registers.tcl flow/report_placed.tcl flow/measure_utilization.tcl $(SDC_FILE) $<,$(PLACE_VARS))
$(B)/5_repair.key: $(B)/4_place.odb FORCE
	$(call write_key,flow/common.tcl flow/repair.tcl flow/report_placed.tcl flow/measure_utilization.tcl $(SDC_FILE) $<,$(REPAIR_VARS))
$(B)/6_detail.key: $(B)/5_repair.odb FORCE
	$(call write_key,flow/common.tcl flow/detail_place.tcl flow/report_placed.tcl flow/measure_utilization.tcl $(SDC_FILE) $<,$(DETAIL_VARS))

# STAGES
$(B)/1_synth.v: $(B)/1_synth.key
	$(TIMED) yosys -q -l $(B)/1_synth.log -c flow/synth.tcl

$(B)/1_units.txt: $(B)/1_units.key
	$(TIMED) yosys -q -l $(B)/1_units.log -c flow/synth_units.tcl

$(B)/2_floorplan.odb: $(B)/2_floorplan.key
	$(TIMED) $(OPENROAD) -log $(B)/2_floorplan.log flow/floorplan.tcl

$(B)/3_pdn.odb: $(B)/3_pdn.key
	$(TIMED) $(OPENROAD) -log $(B)/3_pdn.log flow/pdn.tcl

$(B)/4_place.odb: $(B)/4_place.key
	$(TIMED) $(OPENROAD) -log $(B)/4_place.log flow/place.tcl

$(B)/5_repair.odb: $(B)/5_repair.key
	$(TIMED) $(OPENROAD) -log $(B)/5_repair.log flow/repair.tcl

$(B)/6_detail.odb: $(B)/6_detail.key
	$(TIMED) $(OPENROAD) -log $(B)/6_detail.log flow/detail_place.tcl

synth: $(B)/1_synth.v
units: $(B)/1_units.txt
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
repair: $(B)/5_repair.odb
detail: $(B)/6_detail.odb
flow: detail

# CHECKS
# CHECK_ODB can point the floorplan check at another database.
CHECK_ODB ?= $(B)/4_place.odb

check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -log $(B)/check_floorplan.log flow/check_floorplan.tcl

ci-flow: place
	$(MAKE) check CHECK_ODB=$(B)/4_place.odb

PICTURE_ODB ?= $(B)/6_detail.odb
PICTURE_PNG ?= runs/placement.png
picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	convert $(PICTURE_PNG) -colors 64 PNG8:$(PICTURE_PNG)

# PROJECT
model:
	$(MAKE) -C model/murphi

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/phecda.toml --only lock,design,bench --out build/signoff-bench -j $(THREADS)

EARLY_ODB ?= $(B)/4_place.odb
early: $(EARLY_ODB)
	signoff run signoff/phecda.toml --early $(EARLY_ODB) -j $(THREADS)

# CI
# Every step runs, so one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in ci-lock ci-bench ci-flow ci-early; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/phecda.toml --only lock,design,bench,mutants --out build/signoff-ci -j $(THREADS)

ci-early: early

clean-flow:
	rm -rf $(B)

FORCE:
