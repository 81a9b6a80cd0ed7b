# DOCUMENTS
# The pad list, the board timing sheet and the round-trip sheet are generated from one routed
# database and one sign-off run with its own checks. A generator writes its document only when
# every input was found and read. RUN_COMMIT must name the commit whose flow the sign-off run
# judged, and FLOW_COMMIT the one that made PAD_ODB.
PAD_ODB     ?= $(B)/9_fix.odb
RUN_COMMIT  ?= $(shell git rev-parse --short HEAD)
FLOW_COMMIT ?= $(RUN_COMMIT)
ROUND_TRIP  ?= build/roundtrip/round_trip/table.txt
DOCS_DIR    ?= build/docs

# A mode that the sign-off run did not time fails the sheet, unless it is listed here and
# is then marked as not yet run.
NOT_TIMED ?=

.PHONY: docs
docs:
	openroad -python -no_splash -exit doc/gen/pad_list.py --odb $(PAD_ODB) --commit $(FLOW_COMMIT) \
	  --functions doc/gen/pad_functions.tsv --out doc/pad_list.rst
	python3 doc/gen/board_timing.py --signoff $(SIGNOFF_OUT) --commit $(RUN_COMMIT) \
	  --work $(DOCS_DIR)/board_timing --threads $(THREADS) $(foreach mode,$(NOT_TIMED),--not-run $(mode)) \
	  --out doc/board_timing.rst
	python3 doc/gen/round_trip.py --signoff $(SIGNOFF_OUT) --checks $(CHECKS_DIR) --round-trip $(ROUND_TRIP) \
	  --commit $(RUN_COMMIT) --out doc/round_trip.rst
