# Scan shift through every chain of both routed levels, the slice's reset from
# an unknown state, and table commands across a core reset, in the four-state
# simulator

SCAN_BUILD = $(BUILD)/scan
SCAN_RUN = THREADS=$(THREADS) python3 scripts/scan_shift.py

.PHONY: scan-shift scan-shift-tile scan-shift-slice reset-known check-settle
scan-shift: scan-shift-tile scan-shift-slice

scan-shift-tile:
	$(SCAN_RUN) --out $(SCAN_BUILD)/bfc_tile shift bfc_tile --tile-db $(TILE_FINAL_DB)

scan-shift-slice:
	$(SCAN_RUN) --out $(SCAN_BUILD)/bfc_slice shift bfc_slice --db $(SLICE_FINAL_DB) \
	  --tile-db $(TILE_FINAL_DB)

# both pulses together, then each domain's reset ending before the other's starts
reset-known:
	$(SCAN_RUN) --out $(SCAN_BUILD)/reset reset
	$(SCAN_RUN) --out $(SCAN_BUILD)/reset reset +fabric_start_ns=40
	$(SCAN_RUN) --out $(SCAN_BUILD)/reset reset +core_start_ns=40

# The bench's command_core_reset, with a monitor bound into the slice that
# fails every command whose ack the fabric had not seen low when the reset
# reached the core and that the core did not take again after the clear.
check-settle:
	$(SCAN_RUN) --out $(SCAN_BUILD)/settle settle
