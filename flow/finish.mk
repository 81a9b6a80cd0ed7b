# SEAL RING AND FILL
# The seal ring comes from the kit's PCell library, which KLayout loads only with the kit's
# technology and paths. The stage reads the streamed GDS alone, so its key hashes that file.
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING    = $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/ihp/sealring_code.py
FINISH_VARS  = THREADS DESIGN_TOP SEAL_RING_WIDTH

$(B)/11_final.key: $(B)/10_final.gds FORCE
	$(call write_key,flow/seal_fill/finish.py $(SEAL_RING) $<,$(FINISH_VARS))

$(B)/11_final.gds: $(B)/11_final.key
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(TIMED) klayout -n sg13g2 -zz -r flow/seal_fill/finish.py \
	  -rd in_gds=$(B)/10_final.gds -rd out_gds=$@.part -rd design_name=$(DESIGN_TOP) \
	  -rd seal_width=$(SEAL_RING_WIDTH) -rd threads=$(THREADS) > $(B)/11_final.log 2>&1 \
	  || { tail -n 5 $(B)/11_final.log; exit 1; }
	mv $@.part $@

.PHONY: finish
finish: $(B)/11_final.gds
