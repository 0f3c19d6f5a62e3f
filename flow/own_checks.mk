comma := ,
OWN_BUILD ?= build/h_own
ROUTED_ODB ?= $(FLOW_RESULTS)/6_final.odb
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
SCAN_SHIFT = $(PYTHON) tests/scan/scan_shift.py
RESET_RUN = $(PYTHON) tests/reset/reset_run.py
HOLD_SHARE = openroad -python -no_splash -exit flow/check_hold_share.py
GATING_CHECK = $(PYTHON) tests/gating/check_gating.py
EXTRA_RUN = $(PYTHON) tests/bench/run_extra.py
EXTRA_JOBS ?= 2

.PHONY: check-scan check-scan-placed check-reset check-hold check-gating check-own test-own test-own-scan \
	test-own-reset test-own-hold test-gating check-extra test-extra

# DESIGN
# The routed checks read what the full flow left and start no run, so a missing database fails.
check-scan:
	$(SCAN_SHIFT) --odb $(ROUTED_ODB) --out $(OWN_BUILD)/scan

check-scan-placed: legal
	$(SCAN_SHIFT) --odb $(PLACED_ODB) --out $(OWN_BUILD)/scan_placed

check-reset: synth
	$(RESET_RUN) --netlist $(SYNTH_NETLIST) --out $(OWN_BUILD)/reset

check-hold:
	$(HOLD_SHARE) --odb $(ROUTED_ODB)

check-gating:
	$(GATING_CHECK) --out $(OWN_BUILD)/gating

check-own: check-scan check-reset check-hold check-gating

# The bench beside the locked one, on the RTL. The sign-off's mutants and coverage checks run it too.
check-extra:
	$(EXTRA_RUN) --jobs $(EXTRA_JOBS) --out $(OWN_BUILD)/extra/rtl

# BAD CASES
# A bad case passes only when its script exits with 1 and its last line names exactly the planted item.
define own_fails_with
	@mkdir -p $(OWN_BUILD)/tests; $(3) > $(OWN_BUILD)/tests/$(1).log 2>&1; \
	status=$$?; cat $(OWN_BUILD)/tests/$(1).log; \
	test $$status -eq 1 && tail -n 1 $(OWN_BUILD)/tests/$(1).log | grep -qx '$(2)'
endef

test-own: test-own-scan test-own-reset test-own-hold test-gating

# The broken netlists are made from the placed design in the build folder, since the design's netlist is
# never committed. One fault cuts chain 3, which the trace finds, and one stops a flop of chain 5 from
# shifting, which only the simulation finds.
test-own-scan: legal
	$(PYTHON) tests/scan/break_chain.py --odb $(PLACED_ODB) --fault scd_tied --chain 3 \
		--out $(OWN_BUILD)/tests/scan/scd_tied.v
	$(PYTHON) tests/scan/break_chain.py --netlist $(OWN_BUILD)/tests/scan/netlist.v --fault sce_low --chain 5 \
		--out $(OWN_BUILD)/tests/scan/sce_low.v
	$(call own_fails_with,scan_scd_tied,scan_shift: FAIL (chain_3),\
		$(SCAN_SHIFT) --netlist $(OWN_BUILD)/tests/scan/scd_tied.v --out $(OWN_BUILD)/tests/scan/scd_tied)
	$(call own_fails_with,scan_sce_low,scan_shift: FAIL (chain_5),\
		$(SCAN_SHIFT) --netlist $(OWN_BUILD)/tests/scan/sce_low.v --out $(OWN_BUILD)/tests/scan/sce_low)
	$(call own_fails_with,scan_missing,scan_shift: FAIL (could_not_run) .*,\
		$(SCAN_SHIFT) --netlist $(OWN_BUILD)/tests/scan/missing.v --out $(OWN_BUILD)/tests/scan/missing)

test-own-reset: synth
	@mkdir -p $(OWN_BUILD)/tests/reset
	$(PYTHON) tests/reset/remove_reset.py --netlist $(SYNTH_NETLIST) --port dl_valid \
		--out $(OWN_BUILD)/tests/reset/no_reset.v
	$(call own_fails_with,reset_no_reset,reset_run: FAIL (dl_valid),\
		$(RESET_RUN) --netlist $(OWN_BUILD)/tests/reset/no_reset.v --out $(OWN_BUILD)/tests/reset/no_reset)
	$(call own_fails_with,reset_missing,reset_run: FAIL (could_not_run) .*,\
		$(RESET_RUN) --netlist $(OWN_BUILD)/tests/reset/missing.v --out $(OWN_BUILD)/tests/reset/missing)

# Counted as hold buffers, the good case's other buffers would pass the limit. Counted as cells, the
# over-limit case's taps, decap and fill would bring it under.
test-own-hold:
	$(HOLD_SHARE) --def tests/cases/hold/good.def
	$(call own_fails_with,hold_over_share,check_hold_share: FAIL (hold_share),\
		$(HOLD_SHARE) --def tests/cases/hold/over_share.def)
	$(call own_fails_with,hold_missing,check_hold_share: FAIL (could_not_run) .*,\
		$(HOLD_SHARE) --odb $(OWN_BUILD)/tests/missing.odb)

# The planted wrappers are written into the build folder from the committed RTL. early_enable gives the
# port-0 macro gate port0_enable in place of select0, one cycle early. plain_and replaces the port-1 macro
# gate by an AND of the same enable without its latch, which loses the deselected edge after a burst, so
# it fails the release property and not the equivalence. no_release drops select0_last from the port-0
# gate and no_reset drops the reset term from the port-1 gate.
test-gating:
	$(call own_fails_with,gating_early_enable,check_gating: FAIL (hsc_sram_512x32.clk0),\
		$(GATING_CHECK) --wrapper hsc_sram_512x32 --plant early_enable --out $(OWN_BUILD)/gating/early_enable)
	$(call own_fails_with,gating_plain_and,check_gating: FAIL (hsc_sram_256x32.clk1.release),\
		$(GATING_CHECK) --wrapper hsc_sram_256x32 --plant plain_and --out $(OWN_BUILD)/gating/plain_and)
	$(call own_fails_with,gating_no_release,check_gating: FAIL (hsc_sram_512x32.clk0.release),\
		$(GATING_CHECK) --wrapper hsc_sram_512x32 --plant no_release --out $(OWN_BUILD)/gating/no_release)
	$(call own_fails_with,gating_no_reset,check_gating: FAIL (hsc_sram_256x32.clk1.reset),\
		$(GATING_CHECK) --wrapper hsc_sram_256x32 --plant no_reset --out $(OWN_BUILD)/gating/no_reset)
	$(call own_fails_with,gating_missing,check_gating: FAIL (could_not_run) .*,\
		$(GATING_CHECK) --rtl $(OWN_BUILD)/gating/missing --out $(OWN_BUILD)/gating/missing)

# Each fault, planted with the RTL's assertions off, must fail the runs that are for it: push_last drops the
# last-word flag of a code that fills its word, and slot_free frees every slot but the one that the coder frees.
EXTRA_ALIGNED = test=aligned$(comma)end_hold=0 test=aligned$(comma)end_hold=40
test-extra:
	$(call own_fails_with,extra_push_last,run_extra: FAIL ($(EXTRA_ALIGNED)),\
		$(EXTRA_RUN) --jobs $(EXTRA_JOBS) --no-assert --plant push_last --out $(OWN_BUILD)/extra/push_last)
	$(call own_fails_with,extra_slot_free,run_extra: FAIL (test=slot_reuse),\
		$(EXTRA_RUN) --jobs $(EXTRA_JOBS) --no-assert --plant slot_free --out $(OWN_BUILD)/extra/slot_free)
	$(call own_fails_with,extra_missing,run_extra: FAIL (could_not_run) .*,\
		$(EXTRA_RUN) --rtl $(OWN_BUILD)/extra/missing --out $(OWN_BUILD)/extra/missing_out)
