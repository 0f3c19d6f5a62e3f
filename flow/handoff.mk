# Another database is handed off by HANDOFF_ODB=path/to/database.odb, with its GDS beside it.
HANDOFF_ODB ?= $(ROUTED_ODB)
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_OUT ?= build/handoff
HANDOFF_TEST ?= build/handoff_test
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_GDS = $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

HANDOFF_SOURCE = $(HANDOFF_OUT)/work/source
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/hsc_$(corner).spef)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/hsc_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/hsc_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF_OUT)/gds/hsc.gds $(HANDOFF_OUT)/lef/hsc.lef $(HANDOFF_OUT)/netlist/hsc.v $(HANDOFF_SPEFS) \
	$(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_OPENROAD = HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) \
	HSC_VIEWS=$(abspath $(FLOW_BUILD)/views) openroad -threads 1 -no_splash -exit -no_init
HANDOFF_CHECK = openroad -python -no_splash -exit flow/check_handoff.py --odb $(HANDOFF_ODB) \
	--approved $(FLOW_BUILD)/cells/approved_cells.txt

.PHONY: handoff check-handoff test-handoff pin-table

handoff: $(HANDOFF_VIEWS)

# The stamp changes only with the content or the path of the database and its GDS, so a rebuilt or a
# different database renews every view and an unchanged one renews none.
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py check $@ $(HANDOFF_ODB) $(HANDOFF_GDS) 2>/dev/null || \
		$(PYTHON) flow/stamp.py write $@ $(HANDOFF_ODB) $(HANDOFF_GDS)

FORCE:

# LAYOUT
$(HANDOFF_OUT)/gds/hsc.gds: $(HANDOFF_SOURCE) flow/handoff_gds.py
	$(PYTHON_EXE) flow/handoff_gds.py --gds $(HANDOFF_GDS) --macros $(SRAM_GDS) --out $@

$(HANDOFF_OUT)/work/hsc_raw.lef $(HANDOFF_OUT)/netlist/hsc.v $(HANDOFF_OUT)/netlist/hsc_pg.v &: $(HANDOFF_SOURCE) flow/handoff_views.tcl
	$(HANDOFF_OPENROAD) flow/handoff_views.tcl

$(HANDOFF_OUT)/lef/hsc.lef: $(HANDOFF_OUT)/work/hsc_raw.lef flow/handoff_lef.py
	@mkdir -p $(dir $@)
	openroad -python -no_splash -exit flow/handoff_lef.py --odb $(HANDOFF_ODB) --raw $< --out $@

# PARASITICS AND TIMING
$(HANDOFF_OUT)/spef/hsc_%.spef: $(HANDOFF_SOURCE) flow/extract.tcl
	EXTRACT_ODB=$(abspath $(HANDOFF_ODB)) EXTRACT_CORNER=$* EXTRACT_RULES=$(RCX_$*) EXTRACT_SPEF=$(abspath $@) \
		openroad -threads 1 -no_splash -exit -no_init flow/extract.tcl

$(HANDOFF_OUT)/sdc/hsc_%.sdc: $(HANDOFF_SPEFS) constraints/%.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl

$(HANDOFF_OUT)/lib/hsc_%.lib: $(HANDOFF_OUT)/sdc/hsc_func.sdc $(HANDOFF_OUT)/spef/hsc_%.spef flow/handoff_liberty.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl

# CHECKS
# The check reads what the last hand-off left and starts no run, so a missing view fails.
check-handoff:
	$(HANDOFF_CHECK) --views $(HANDOFF_OUT)

# Each bad case is the good hand-off with one view changed by a sed script, or removed, and passes only when
# the check exits with 1 and its last line names exactly the planted item.
define handoff_fails_with
	@rm -rf $(HANDOFF_TEST)/$(1) && mkdir -p $(HANDOFF_TEST) && cp -rs $(abspath $(HANDOFF_OUT)) $(HANDOFF_TEST)/$(1)
	@rm $(HANDOFF_TEST)/$(1)/$(2)
	@if test -f tests/cases/handoff/$(1).sed; then \
		sed -f tests/cases/handoff/$(1).sed $(HANDOFF_OUT)/$(2) > $(HANDOFF_TEST)/$(1)/$(2); fi
	@$(HANDOFF_CHECK) --views $(HANDOFF_TEST)/$(1) > $(HANDOFF_TEST)/$(1).log 2>&1; \
	status=$$?; cat $(HANDOFF_TEST)/$(1).log; \
	test $$status -eq 1 && tail -n 1 $(HANDOFF_TEST)/$(1).log | grep -qx 'check_handoff: FAIL ($(3))'
endef

test-handoff:
	$(HANDOFF_CHECK) --views $(HANDOFF_OUT)
	$(call handoff_fails_with,lef_pin_layer,lef/hsc.lef,lef_pins)
	$(call handoff_fails_with,lef_no_outline,lef/hsc.lef,lef_shape)
	$(call handoff_fails_with,liberty_no_arc,lib/hsc_ss_100C_1v60.lib,liberty_ss_100C_1v60 block_read)
	$(call handoff_fails_with,netlist_delay_cell,netlist/hsc.v,netlist_cells)
	$(call handoff_fails_with,sdc_sourced,sdc/hsc_func.sdc,sdc_func)
	$(call handoff_fails_with,spef_missing,spef/hsc_tt_025C_1v80.spef,spef_tt_025C_1v80)

# PIN TABLE
# Pins do not move after placement, so the placed database serves until a routed one exists.
PIN_TABLE_ODB ?= $(if $(wildcard $(ROUTED_ODB)),$(ROUTED_ODB),$(PLACED_ODB))

pin-table:
	openroad -python -no_splash -exit flow/pin_table.py --odb $(PIN_TABLE_ODB) --out doc/pins.rst
