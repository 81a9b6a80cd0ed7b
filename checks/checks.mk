# OWN SIGN-OFF CHECKS
# The checks read the database, parasitics and figures of the sign-off runs, so that they judge
# exactly what sign-off judged. A check that times paths or counts cycles runs on the run of
# each speed grade with that grade's constraints (SIGNOFF_OUT_115, SIGNOFF_OUT_125). The others
# run once, on the run of the grade that the flow closes to (SIGNOFF_OUT). Every step runs even
# when an earlier one failed, and own-checks fails at the end if any step did.
CHECKS_DIR  ?= build/checks
OWN_ODB     ?= $(SIGNOFF_OUT)/layout/final.odb
OWN_SPEF    ?= $(SIGNOFF_OUT)/parasitics
OWN_GDS     ?= $(B)/11_final.gds
SUMMARY     := $(CHECKS_DIR)/summary.txt

CHECK_CORNERS = slow typ fast
TEST_MODES    = shift capture
CLOCK_STEPS   = $(foreach grade,$(GRADES),$(foreach corner,$(CHECK_CORNERS),func-$(grade)-$(corner))) \
                $(foreach mode,$(TEST_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))
OWN_STEPS = scan xcheck round_trip utilization route_layers \
            $(addprefix clock_tree-,$(CLOCK_STEPS)) $(addprefix clock_arrival-,$(CLOCK_STEPS)) \
            $(foreach grade,$(GRADES),$(foreach corner,$(CHECK_CORNERS),bank_slack-$(grade)-$(corner))) \
            current_density $(addprefix update_pass-,$(GRADES)) $(addprefix power-,$(GRADES)) kit_rules

# The corner tables of a check share one folder, where the bank check joins them, so the
# tables of an earlier run are removed first.
.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(SUMMARY)
	@rm -rf $(CHECKS_DIR)/clock_tree $(CHECKS_DIR)/clock_arrival $(CHECKS_DIR)/bank_slack
	@for step in $(OWN_STEPS); do \
	  $(MAKE) --no-print-directory own-check-$$step; \
	done
	@echo "=== summary"
	@cat $(SUMMARY)
	@recorded=$$(wc -l < $(SUMMARY)); expected=$(words $(OWN_STEPS)); \
	failed=$$(awk '$$3 != "PASS"' $(SUMMARY) | wc -l); \
	echo "own-checks: $$((recorded - failed)) passed, $$((expected - recorded + failed)) failed"; \
	test $$recorded -eq $$expected -a $$failed -eq 0

# STEP RECORD
# own_check NAME,STEP,LOG,COMMAND,HEADLINES runs COMMAND into LOG and appends one line to the
# summary, where STEP names the grade, corner and mode of the step where it has them. The step
# passes only on a zero exit status with a last verdict line of PASS. That line gives the
# headline figure, or else the last line that matches the first of the HEADLINES patterns
# (without spaces) that matches at all.
VERDICT_LINE = ^([A-Z]+ )?(PASS|FAIL)( |:|$$)

define own_check
	@mkdir -p $(dir $(3))
	@echo "=== $(1) $(2)"
	@status=0; $(4) > $(3) 2>&1 || status=$$?; \
	line=$$(grep -E '$(VERDICT_LINE)' $(3) | tail -1); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && echo "$$line" | grep -Eq '^([A-Z]+ )?PASS( |$$)'; then verdict=PASS; fi; \
	headline=$$(echo "$$line" | sed -E 's/^([A-Z]+ )?(PASS|FAIL):? ?//; s/^$(1):? //'); \
	for pattern in $(5); do \
	  if [ -z "$$headline" ]; then headline=$$(grep -E "$$pattern" $(3) | tail -1); fi; \
	done; \
	if [ -z "$$line" ]; then headline="no verdict line, exit status $$status"; fi; \
	printf '%-16s %-17s %-4s %s\n' $(1) $(2) $$verdict "$$headline" >> $(SUMMARY); \
	tail -1 $(SUMMARY)
endef

# Environment of the OpenROAD checks: check_env CORNER,OUT,SDC,GRADE. A graded check reads the
# run of its own grade, and the others the run in SIGNOFF_OUT.
check_env = CHECK_ODB=$(if $(4),$(SIGNOFF_OUT_$(4))/layout/final.odb,$(OWN_ODB)) \
            CHECK_SPEF_DIR=$(if $(4),$(SIGNOFF_OUT_$(4))/parasitics,$(OWN_SPEF)) \
            CHECK_CORNER=$(1) CHECK_OUT=$(2) CHECK_SDC="$(3)"

# A clock step is MODE-GRADE-CORNER in func and MODE-CORNER in the test modes, whose
# constraints are the same at both grades.
step_mode   = $(word 1,$(subst -, ,$(1)))
step_grade  = $(filter $(GRADES),$(subst -, ,$(1)))
step_corner = $(lastword $(subst -, ,$(1)))
step_sdc    = $(if $(call step_grade,$(1)),constraints/grade_$(call step_grade,$(1)).sdc) constraints/$(call step_mode,$(1)).sdc
step_out    = $(CHECKS_DIR)/$(1)$(if $(call step_grade,$(2)),/$(call step_grade,$(2)))
step_label  = $(if $(call step_grade,$(1)),$(call step_grade,$(1))MHz/)$(call step_corner,$(1))-$(call step_mode,$(1))

# STEPS
# The scan and four-state steps start make through SUBMAKE, so that make -n lists their
# commands instead of running them.
SUBMAKE = $(MAKE) --no-print-directory

# The kit's recommended rule TM2.bR on the final GDS: the deck's TopMetal2 table with
# recommended rules, and the rule measured as written (checks/kit_rules.py).
own-check-kit_rules:
	$(call own_check,kit_rules,-,$(CHECKS_DIR)/kit_rules/check.log,python3 checks/kit_rules.py --gds $(OWN_GDS) --top $(DESIGN_TOP) --out $(CHECKS_DIR)/kit_rules,TopMetal2.measured)

.PHONY: own-check-kit_rules own-check-scan own-check-xcheck own-check-round_trip own-check-utilization own-check-route_layers own-check-current_density

own-check-scan:
	$(call own_check,scan,-,$(CHECKS_DIR)/scan/make.log,$(SUBMAKE) scan SCAN_ODB=$(OWN_ODB) SCAN_DIR=$(CHECKS_DIR)/scan,bits.wrong SCAN.FAIL: reset.events)

own-check-xcheck:
	$(call own_check,xcheck,-,$(CHECKS_DIR)/xcheck/make.log,$(SUBMAKE) xcheck,samples.in.reset)

own-check-round_trip:
	$(call own_check,round_trip,-,$(CHECKS_DIR)/round_trip/check.log,tests/round_trip/run.sh $(ROUND_TRIP_RTL) $(CHECKS_DIR)/round_trip,round_trip_pairs)

# The band holds the placed scan netlist, on which the outline was fixed. The clock trees and
# the repairs after placement add about three points, which sign-off's placement item gives.
own-check-utilization:
	$(call own_check,utilization,-,$(CHECKS_DIR)/utilization/utilization.log,CHECK_ODB=$(B)/6_detail.odb $(OPENROAD) checks/utilization.tcl)

own-check-route_layers:
	$(call own_check,route_layers,-,$(CHECKS_DIR)/route_layers/check.log,CHECK_ODB=$(OWN_ODB) CHECK_OUT=$(CHECKS_DIR)/route_layers CHECK_TOP_LAYER=Metal5 $(OPENROAD) checks/route_layers.tcl)

own-check-clock_tree-%:
	$(call own_check,clock_tree,$(call step_label,$*),$(CHECKS_DIR)/clock_tree/$*.log,$(call check_env,$(call step_corner,$*),$(call step_out,clock_tree,$*),$(call step_sdc,$*),$(call step_grade,$*)) $(OPENROAD) checks/clock_tree.tcl)

own-check-clock_arrival-%:
	$(call own_check,clock_arrival,$(call step_label,$*),$(CHECKS_DIR)/clock_arrival/$*.log,$(call check_env,$(call step_corner,$*),$(call step_out,clock_arrival,$*),$(call step_sdc,$*),$(call step_grade,$*)) $(OPENROAD) checks/clock_arrival.tcl)

# A bank step is GRADE-CORNER, timed in func.
own-check-bank_slack-%:
	$(call own_check,bank_slack,$(call step_label,func-$*),$(CHECKS_DIR)/bank_slack/$*.log,$(call check_env,$(call step_corner,$*),$(call step_out,bank_slack,$*),$(call step_sdc,func-$*),$(call step_grade,$*)) $(OPENROAD) checks/bank_slack.tcl)

# The current density check runs in OpenROAD's Python to read the pad ring from the database.
# It takes the currents of the static IR run in SIGNOFF_OUT, which at 125 MHz are the highest.
own-check-current_density:
	$(call own_check,current_density,-,$(CHECKS_DIR)/current_density/check.log,CHECK_ODB=$(OWN_ODB) CHECK_IR_DIR=$(SIGNOFF_OUT)/ir CHECK_OUT=$(CHECKS_DIR)/current_density openroad -python -no_splash -exit checks/current_density.py)

# The update pass is counted in the workload run of each level, which at 125 MHz is the
# sustained case that the model made at 8.0 ns.
own-check-update_pass-%:
	$(call own_check,update_pass,$*MHz,$(CHECKS_DIR)/update_pass/$*.log,python3 checks/update_pass.py --level signoff/$(LEVEL_$*).toml $(SIGNOFF_OUT_$*))

# Power of each level's sustained workload at the typical corner. Release 1.2 drew 62.71 mW
# at 115 MHz, and the bounds are that plus 2%, and at 125 MHz the per-cycle part (mainly the
# clock network) scaled by the clock.
POWER_BOUND_115 = 63.9
POWER_BOUND_125 = 67.0

own-check-power-%:
	$(call own_check,power,$*MHz,$(CHECKS_DIR)/power/$*.log,python3 checks/power_bound.py --report $(SIGNOFF_OUT_$*)/report.json --max-mw $(POWER_BOUND_$*))
