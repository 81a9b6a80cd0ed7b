# HAND-OFF VIEWS
# The views come from one finished sign-off run (SIGNOFF_OUT) and the flow folder that it
# judged (B), and are written again on every call. Nothing here builds the flow, so run
# make signoff first. The database is sign-off's own export of $(B)/9_fix.odb, from which its
# parasitics were extracted, so the netlists carry the names that the SPEF uses.
VIEWS_DIR     ?= build/views
VIEW_ODB      ?= $(SIGNOFF_OUT)/layout/final.odb
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_GDS      ?= $(B)/11_final.gds
VIEW_MODES    ?= func shift capture
VIEW_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SIGNAL_PORTS = 45    # signal pads of the interface specification

VIEW_LEF      = $(VIEWS_DIR)/lef/$(DESIGN_TOP).lef
VIEW_NETLIST  = $(VIEWS_DIR)/netlist/$(DESIGN_TOP).v
VIEW_PG       = $(VIEWS_DIR)/netlist/$(DESIGN_TOP).pg.v
VIEW_LVS      = $(VIEWS_DIR)/netlist/$(DESIGN_TOP).lvs.v
VIEW_WORK     = $(VIEWS_DIR)/work
VIEW_READBACK = $(VIEWS_DIR)/readback
VIEW_LEFS     = $(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEF)

view_key      = $(if $(filter slow%,$(1)),SLOW,$(if $(filter typ%,$(1)),TYP,FAST))
view_libs     = $(CELL_LIB_$(call view_key,$(1))) $(MACRO_LIBS_$(call view_key,$(1)))
view_model    = $(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(1).lib
view_spef     = $(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(1).spef
view_as_read  = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/as_read/$(mode)/$(1).sdc)
view_sdcs     = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)

VIEW_INPUTS = $(SIGNOFF_OUT)/report.json $(VIEW_ODB) $(B)/9_fix.odb $(VIEW_GDS) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef) \
              constraints/grade_$(GRADE).sdc $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc \
                $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/timing/$(mode)/$(corner)/effective.sdc))

# INPUTS
# Sign-off records the hash of every file it read, so a flow folder rebuilt after the run, or
# a constraint changed since, stops the views here.
.PHONY: views-inputs
views-inputs:
	@missing=0; \
	for file in $(VIEW_INPUTS); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing, run make signoff first" >&2; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@for file in $(B)/9_fix.odb $(VIEW_GDS) constraints/grade_$(GRADE).sdc $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc); do \
	  hash=$$(sha256sum < $$file | cut -c1-64); \
	  if ! grep -q "\"$$hash\"" $(SIGNOFF_OUT)/report.json; then \
	    echo "views: $$file is not the file that the sign-off run in $(SIGNOFF_OUT) read" >&2; exit 1; \
	  fi; \
	done
	@rm -rf $(VIEW_READBACK)
	@mkdir -p $(VIEWS_DIR)/gds $(VIEWS_DIR)/lef $(VIEWS_DIR)/lib $(VIEWS_DIR)/netlist \
	  $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEW_WORK) $(VIEW_READBACK)

# COPIES
$(VIEWS_DIR)/gds/$(DESIGN_TOP).gds: views-inputs
	cp $(VIEW_GDS) $@

$(VIEWS_DIR)/spef/$(DESIGN_TOP)_%.spef: views-inputs
	cp $(VIEW_SPEF_DIR)/$*.spef $@

# The functional view takes the values of the speed grade (GRADE) in place of the grade file's
# variables, so that it reads alone.
GRADE_VALUES = 'FNR == NR {if ($$1 == "set") value[$$2] = $$3; next} {for (name in value) gsub("\\$$" name, value[name]); print}'
view_sdc     = $(if $(filter func,$(1)),awk $(GRADE_VALUES) constraints/grade_$(GRADE).sdc constraints/func.sdc,cat constraints/$(1).sdc)

# Sign-off leaves the constraints as its timer read them for each mode and corner.
$(call view_sdcs): $(VIEWS_DIR)/sdc/%.sdc: views-inputs
	$(call view_sdc,$*) > $@

$(foreach corner,$(VIEW_CORNERS),$(call view_as_read,$(corner))): $(VIEWS_DIR)/sdc/as_read/%.sdc: views-inputs
	@mkdir -p $(@D)
	cp $(SIGNOFF_OUT)/timing/$*/effective.sdc $@

# LAYOUT AND NETLISTS
$(VIEW_LEF): views-inputs
	VIEW_ODB=$(VIEW_ODB) VIEW_LEF=$@ $(OPENROAD) -log $(VIEW_WORK)/abstract.log flow/views/abstract.tcl

$(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LVS) &: views-inputs
	VIEW_ODB=$(VIEW_ODB) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PG=$(VIEW_PG) VIEW_LVS=$(VIEW_LVS) \
	  $(OPENROAD) -log $(VIEW_WORK)/netlist.log flow/views/netlist.tcl

# TIMING MODELS
# The models are written from a run-time copy of the functional constraints with two changes.
# write_timing_model adds the delay of the clock port's driving cell to every arc, so
# set_driving_cell is taken out. With depth_clk generated on its own output port, the tool
# relates that port's arcs to depth_clk itself, which a reader drops, so depth_clk and its
# data are constrained on clk_core instead. Output delays do not enter the model.
VIEW_MODEL_SDC = $(VIEW_WORK)/func.model.sdc

$(VIEW_MODEL_SDC): views-inputs
	$(call view_sdc,func) | sed -e '/^set_driving_cell/d' -e '/^create_generated_clock -name depth_clk /d' \
	  -e 's/-clock depth_clk /-clock clk_core /' > $@
	echo 'set_output_delay 0 -clock clk_core [get_ports depth_clk]' >> $@

$(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib: $(VIEW_MODEL_SDC)
	VIEW_ODB=$(VIEW_ODB) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$< \
	  VIEW_SPEF=$(VIEW_SPEF_DIR)/$*.spef VIEW_MODEL=$@ \
	  $(OPENROAD) -log $(VIEW_WORK)/timing_model.$*.log flow/views/timing_model.tcl

# The wrapper takes the ports of the netlist with supplies, which the models list as pins.
VIEW_WRAPPER = $(VIEW_WORK)/$(DESIGN_TOP)_wrapper.v

$(VIEW_WRAPPER): $(VIEW_PG)
	python3 flow/views/wrapper.py $< $(DESIGN_TOP) > $@

# SPARE CELLS
# The list of spare cells can be written from any database of the flow and read back against
# it (make spare-list SPARE_ODB=FILE). The view is written from the database that sign-off
# judged, where each spare flop's clock net is its leaf of the tree.
VIEW_SPARES = $(VIEWS_DIR)/spares/$(DESIGN_TOP).spares.txt
SPARE_ODB  ?= $(B)/4_place.odb
SPARE_LIST ?= $(basename $(SPARE_ODB)).spares.txt

.PHONY: spare-list
spare-list: $(SPARE_ODB)
	SPARE_ODB=$< SPARE_LIST=$(SPARE_LIST) $(OPENROAD) -log $(basename $(SPARE_LIST)).log flow/spare_list.tcl
	VIEW_ODB=$< VIEW_SPARES=$(SPARE_LIST) $(OPENROAD) flow/views/readback_spares.tcl

$(VIEW_SPARES): views-inputs
	@mkdir -p $(@D)
	SPARE_ODB=$(VIEW_ODB) SPARE_LIST=$@ $(OPENROAD) -log $(VIEW_WORK)/spares.log flow/spare_list.tcl

# READ-BACK
# view_readback NAME,COMMAND runs COMMAND into NAME.log, whose last line must be PASS.
define view_readback
	@echo "=== read-back $(1)"
	@status=0; $(2) > $(VIEW_READBACK)/$(1).log 2>&1 || status=$$?; \
	line=$$(tail -n 1 $(VIEW_READBACK)/$(1).log); \
	echo "$$line"; \
	test $$status -eq 0 && echo "$$line" | grep -q '^PASS '
endef

VIEW_READBACKS = gds lef $(foreach kind,signal pg lvs,netlist-$(kind)) \
                 $(foreach corner,$(VIEW_CORNERS),sta-$(corner) model-$(corner)) spares

.PHONY: views-readback-gds views-readback-lef views-readback-spares
views-readback-gds: $(VIEWS_DIR)/gds/$(DESIGN_TOP).gds
	$(call view_readback,gds,klayout -zz -r flow/views/readback_gds.py -rd gds=$< \
	  -rd report=$(SIGNOFF_OUT)/report.json -rd top=$(DESIGN_TOP))

views-readback-lef: $(VIEW_LEF)
	$(call view_readback,lef,VIEW_LEF=$< VIEW_ODB=$(VIEW_ODB) VIEW_TECH_LEF=$(TECH_LEF) VIEW_BONDPAD_LEF=$(BONDPAD_LEF) \
	  VIEW_TOP=$(DESIGN_TOP) VIEW_SIGNAL_PORTS=$(VIEW_SIGNAL_PORTS) VIEW_REPORT=$(SIGNOFF_OUT)/report.json \
	  $(OPENROAD) flow/views/readback_lef.tcl)

# The signal netlists must equal sign-off's own export, and the netlist with every cell must
# have as many instances as LVS compared. Only the netlist without supplies is linked to
# Liberty, because OpenROAD drops supply connections of cells that have a Liberty view.
views-readback-netlist-%: $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LVS)
	$(call view_readback,netlist-$*,VIEW_KIND=$* \
	  VIEW_NETLIST=$(if $(filter signal,$*),$(VIEW_NETLIST),$(if $(filter pg,$*),$(VIEW_PG),$(VIEW_LVS))) \
	  VIEW_EXPORT=$(if $(filter signal,$*),$(dir $(VIEW_ODB))final.v,$(if $(filter pg,$*),$(dir $(VIEW_ODB))final.pg.v)) \
	  VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(if $(filter signal,$*),$(call view_libs,slow_1p08V_125C))" VIEW_TOP=$(DESIGN_TOP) \
	  VIEW_SIGNAL_PORTS=$(VIEW_SIGNAL_PORTS) VIEW_REPORT=$(SIGNOFF_OUT)/report.json \
	  $(OPENROAD) flow/views/readback_netlist.tcl)

views-readback-sta-%: $(VIEW_NETLIST) $(VIEWS_DIR)/spef/$(DESIGN_TOP)_%.spef $(call view_sdcs) $(call view_as_read,%)
	$(call view_readback,sta-$*,VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SPEF=$(call view_spef,$*) VIEW_SDCS="$(call view_sdcs) $(call view_as_read,$*)" \
	  VIEW_TOP=$(DESIGN_TOP) VIEW_BONDPAD_LEF=$(BONDPAD_LEF) VIEW_WORK=$(VIEW_WORK) \
	  sta -no_init -no_splash -exit flow/views/readback_sta.tcl)

views-readback-model-%: $(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib $(VIEW_WRAPPER) $(VIEWS_DIR)/sdc/func.sdc
	$(call view_readback,model-$*,VIEW_CORNER=$* VIEW_MODEL=$< VIEW_WRAPPER=$(VIEW_WRAPPER) \
	  VIEW_TOP=$(DESIGN_TOP) VIEW_SDC=$(VIEWS_DIR)/sdc/func.sdc VIEW_WORK=$(VIEW_WORK) \
	  sta -no_init -no_splash -exit flow/views/readback_model.tcl)

views-readback-spares: $(VIEW_SPARES)
	$(call view_readback,spares,VIEW_ODB=$(VIEW_ODB) VIEW_SPARES=$< $(OPENROAD) flow/views/readback_spares.tcl)

# SUMMARY
VIEW_FILES = $(VIEWS_DIR)/gds/$(DESIGN_TOP).gds $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LVS) \
             $(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner)) $(call view_spef,$(corner)) \
               $(call view_as_read,$(corner))) \
             $(call view_sdcs) $(VIEW_SPARES)

.PHONY: views
views: $(VIEW_FILES) $(addprefix views-readback-,$(VIEW_READBACKS))
	@for name in $(VIEW_READBACKS); do \
	  printf '%-32s %s\n' $$name "$$(tail -n 1 $(VIEW_READBACK)/$$name.log)"; \
	done > $(VIEW_READBACK)/summary.txt
	@cat $(VIEW_READBACK)/summary.txt
	@failed=$$(awk '$$2 != "PASS"' $(VIEW_READBACK)/summary.txt | wc -l); \
	echo "views: $(words $(VIEW_READBACKS)) read-backs, $$failed failed, in $(VIEWS_DIR)"; \
	test $$failed -eq 0
