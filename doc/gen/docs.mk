# DOCUMENTS
# The pad list is generated from the routed database. The board timing and round-trip sheets
# are generated for each speed grade from that grade's sign-off run and own checks, as
# doc/board_timing.rst and doc/round_trip.rst at 115 MHz and under the same names with _125 at
# 125 MHz. A generator writes its document only when every input was found and read, and fails
# on a run of the other grade. RUN_COMMIT must name the commit whose flow the sign-off runs
# judged, and FLOW_COMMIT the one that made PAD_ODB.
PAD_ODB     ?= $(B)/9_fix.odb
RUN_COMMIT  ?= $(shell git rev-parse --short HEAD)
FLOW_COMMIT ?= $(RUN_COMMIT)
ROUND_TRIP  ?= build/roundtrip/round_trip/table.txt
DOCS_DIR    ?= build/docs
DOC_OUT     ?= doc

DOC_SUFFIX_115 =
DOC_SUFFIX_125 = _125

# A mode that the sign-off run did not time fails the sheet, unless it is listed here and
# is then marked as not yet run.
NOT_TIMED ?=

.PHONY: docs docs-pads $(addprefix docs-,$(GRADES))
docs: docs-pads $(addprefix docs-,$(GRADES))

docs-pads:
	openroad -python -no_splash -exit doc/gen/pad_list.py --odb $(PAD_ODB) --commit $(FLOW_COMMIT) \
	  --functions doc/gen/pad_functions.tsv --out $(DOC_OUT)/pad_list.rst

$(addprefix docs-,$(GRADES)): docs-%:
	python3 doc/gen/board_timing.py --signoff $(SIGNOFF_OUT_$*) --grade $* --commit $(RUN_COMMIT) \
	  --work $(DOCS_DIR)/board_timing/$* --threads $(THREADS) $(foreach mode,$(NOT_TIMED),--not-run $(mode)) \
	  --out $(DOC_OUT)/board_timing$(DOC_SUFFIX_$*).rst
	python3 doc/gen/round_trip.py --signoff $(SIGNOFF_OUT_$*) --grade $* --bank-slack $(CHECKS_DIR)/bank_slack/$* \
	  --level signoff/$(LEVEL_$*).toml --round-trip $(ROUND_TRIP) \
	  --commit $(RUN_COMMIT) --out $(DOC_OUT)/round_trip$(DOC_SUFFIX_$*).rst
