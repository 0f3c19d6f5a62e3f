PYTHON ?= python3
FLOW_CORES ?= 8
FLOW_BUILD ?= build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_WORK = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/hsc/base
FLOW_DESIGN_JSON ?= design.json
# ORFS runs serially (-j1): under a parallel parent, its rule for 1_2_yosys.v and 1_2_yosys.sdc runs
# synthesis twice at once into the same files, and stages named together start side by side.
ORFS_THREADS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) HSC_DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) NUM_CORES=$(1)
ORFS = $(call ORFS_THREADS,$(FLOW_CORES))
# The stages from detailed routing on run at a thread count of their own, pinned, since the router's result
# depends on it.
ROUTE_CORES ?= 12
ORFS_ROUTE = $(call ORFS_THREADS,$(ROUTE_CORES))

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON))
CELL_INPUTS = flow/approved_cells.py
VIEW_INPUTS = flow/sram_views.py
SYNTH_INPUTS = $(FLOW_STAMPS)/cells $(FLOW_STAMPS)/views $(RTL_FILES) flow/config.mk flow/synth_fa.tcl \
	flow/flow.sdc constraints/func.sdc
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/dont_use.tcl flow/floorplan.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/scan_stitch.tcl flow/pins.tcl
LEGAL_INPUTS = $(FLOW_STAMPS)/place flow/conb_padding.tcl
CTS_INPUTS = $(FLOW_STAMPS)/legal flow/config_cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_pre_gates.tcl \
	flow/cts_post_gates.tcl
GRT_INPUTS = $(FLOW_STAMPS)/cts flow/config_route.mk flow/global_route.tcl flow/route_pre.tcl flow/route_post.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/grt
ECO_INPUTS = $(FLOW_STAMPS)/route flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/conb_padding.tcl
ECO_ROUNDS_INPUTS = $(FLOW_STAMPS)/eco flow/eco_rounds.tcl flow/eco_procs.tcl flow/extract.tcl flow/conb_padding.tcl
ECO_FINAL_INPUTS = $(FLOW_STAMPS)/eco_rounds flow/eco_final.tcl flow/eco_final_procs.tcl flow/eco_rounds.tcl flow/eco_procs.tcl flow/extract.tcl flow/conb_padding.tcl
FINISH_INPUTS = $(FLOW_STAMPS)/eco_final
# EXTRACTION RULES
# OpenRCX rules from the PDK, with the same RC corner at each library corner as in sign-off. The hand-off views and
# the repair after detailed routing (whose flow corners are slow, typ and fast) read them.
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

PLACED_ODB = $(FLOW_RESULTS)/3_5_place_dp.odb
ROUTED_ODB = $(FLOW_RESULTS)/6_final.odb

# Run a stage's recipe ($2) unless the content stamp $1 matches the inputs $3, then write the stamp. The
# checks below read what the last run left and start no run themselves.
define staged
	@if $(PYTHON) flow/stamp.py check $(FLOW_STAMPS)/$(1) $(3); then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(2) && $(PYTHON) flow/stamp.py write $(FLOW_STAMPS)/$(1) $(3); \
	fi
endef

.PHONY: cells views synth floorplan place legal cts grt route eco eco-rounds eco-final finish congestion check-cells check-floorplan \
	check-cells-routed check-floorplan-routed test-cells test-floorplan flow-report clock-report power-table \
	test-power-table distance-report route-picture

cells:
	$(call staged,cells,$(PYTHON) flow/approved_cells.py --out $(FLOW_BUILD)/cells,$(CELL_INPUTS))

views:
	$(call staged,views,$(PYTHON) flow/sram_views.py --out $(FLOW_BUILD)/views,$(VIEW_INPUTS))

synth: cells views
	$(call staged,synth,rm -rf $(FLOW_WORK) && $(ORFS) synth,$(SYNTH_INPUTS))

floorplan: synth
	$(call staged,floorplan,$(ORFS) do-floorplan,$(FLOORPLAN_INPUTS))

place: floorplan
	$(call staged,place,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(PLACE_INPUTS))

legal: place
	$(call staged,legal,$(ORFS) do-3_4_place_resized do-3_5_place_dp,$(LEGAL_INPUTS))

# Each stage writes its database, so a later stage restarts from the last one whose inputs are unchanged.
cts: legal
	$(call staged,cts,$(ORFS) do-3_place do-3_place.sdc do-cts,$(CTS_INPUTS))

grt: cts
	$(call staged,grt,rm -f $(FLOW_RESULTS)/5_1_grt.odb \
		&& $(ORFS) RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt run \
		&& test -f $(FLOW_RESULTS)/5_1_grt.odb,$(GRT_INPUTS))

# The detailed route's database is kept as 5_2_drt.odb, which the repair stage's first round reads
# (5_2_eco.odb); its later rounds read that one (5_2_eco_rounds.odb), the final ECO reads theirs, and its
# result becomes 5_2_route.odb, where the flow's filler step takes it up.
route: grt
	$(call staged,route,$(ORFS_ROUTE) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb,$(ROUTE_INPUTS))

HSC_RCX_CORNERS = HSC_RCX_RULES="slow $(RCX_ss_100C_1v60) typ $(RCX_tt_025C_1v80) fast $(RCX_ff_n40C_1v95)"

eco: route
	$(call staged,eco,rm -f $(FLOW_RESULTS)/5_2_eco.odb \
		&& $(HSC_RCX_CORNERS) $(ORFS_ROUTE) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco run \
		&& test -f $(FLOW_RESULTS)/5_2_eco.odb,$(ECO_INPUTS))

eco-rounds: eco
	$(call staged,eco_rounds,rm -f $(FLOW_RESULTS)/5_2_eco_rounds.odb \
		&& $(HSC_RCX_CORNERS) $(ORFS_ROUTE) RUN_SCRIPT=$(abspath flow/eco_rounds.tcl) RUN_LOG_NAME_STEM=5_2_eco_rounds run \
		&& test -f $(FLOW_RESULTS)/5_2_eco_rounds.odb,$(ECO_ROUNDS_INPUTS))

eco-final: eco-rounds
	$(call staged,eco_final,rm -f $(FLOW_RESULTS)/5_2_eco_final.odb \
		&& $(HSC_RCX_CORNERS) $(ORFS_ROUTE) RUN_SCRIPT=$(abspath flow/eco_final.tcl) RUN_LOG_NAME_STEM=5_2_eco_final run \
		&& cp $(FLOW_RESULTS)/5_2_eco_final.odb $(FLOW_RESULTS)/5_2_route.odb \
		&& $(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc,$(ECO_FINAL_INPUTS))

finish: eco-final
	$(call staged,finish,$(ORFS_ROUTE) do-finish do-gds,$(FINISH_INPUTS))

check-cells: legal
	$(PYTHON) flow/check_cells.py --approved $(FLOW_BUILD)/cells/approved_cells.txt \
		--removed $(FLOW_BUILD)/cells/removed_cells.txt $(FLOW_RESULTS)/1_2_yosys.v $(PLACED_ODB)

check-floorplan: legal
	openroad -python -no_splash -exit flow/check_floorplan.py --odb $(PLACED_ODB) \
		--settings flow/config*.mk flow/*.tcl

# The routed checks read what the full flow left and start no run, so a missing database fails.
check-cells-routed:
	$(PYTHON) flow/check_cells.py --approved $(FLOW_BUILD)/cells/approved_cells.txt \
		--removed $(FLOW_BUILD)/cells/removed_cells.txt $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.v $(ROUTED_ODB)

check-floorplan-routed:
	openroad -python -no_splash -exit flow/check_floorplan.py --odb $(ROUTED_ODB) \
		--settings flow/config*.mk flow/*.tcl

test-cells:
	$(PYTHON) tests/cells/run_tests.py

# Each case needs no flow run. The good case must pass, the flipped macro, the met5 settings, the cell in the
# notch and the chain that crosses clocks must fail.
FLOORPLAN_CHECK = openroad -python -no_splash -exit flow/check_floorplan.py --band 30 50
# A bad case passes only when the check fails on the item that the case plants.
define fails_with
	@mkdir -p $(FLOW_BUILD); $(FLOORPLAN_CHECK) $(2) > $(FLOW_BUILD)/test_floorplan.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/test_floorplan.log; \
	test $$status -eq 1 && grep -q "^check_floorplan: FAIL (.*$(1)" $(FLOW_BUILD)/test_floorplan.log
endef

test-floorplan:
	$(FLOORPLAN_CHECK) --def tests/cases/floorplan/good.def --settings flow/config.mk
	$(call fails_with,macro_orientation,--def tests/cases/floorplan/macro_flipped.def --settings flow/config.mk)
	$(call fails_with,routing_layers,--def tests/cases/floorplan/good.def --settings tests/cases/floorplan/met5_settings.mk)
	$(call fails_with,notch_cells,--def tests/cases/floorplan/cell_in_notch.def --settings flow/config.mk)
	$(call fails_with,chain_domains,--def tests/cases/floorplan/chain_mixed.def --settings flow/config.mk)

flow-report: legal
	HSC_ROOT=$(CURDIR) HSC_ODB=$(abspath $(PLACED_ODB)) openroad -no_splash -exit flow/report_place.tcl
	klayout -zz -r flow/layout_png.py -rd def_file=$(FLOW_BUILD)/reports/place.def -rd out=$(FLOW_BUILD)/place.png \
		-rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(FLOW_BUILD)/views/*.lef))"

# The picture of the routed layout in the README (runs/route.png), from the final DEF.
route-picture:
	klayout -zz -r flow/layout_png.py -rd def_file=$(FLOW_RESULTS)/6_final.def -rd out=runs/route.png -rd wires=1 \
		-rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(wildcard $(FLOW_BUILD)/views/*.lef))"

# Insertion, port-register skew, clock slew and buffer counts of the tree at each corner.
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
clock-report:
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		HSC_ROOT=$(CURDIR) HSC_ODB=$(abspath $(CLOCK_ODB)) HSC_CORNER=$$corner \
			openroad -no_splash -exit flow/report_clock.tcl || exit 1; \
	done

# Power of a sign-off run by group, unit, clock-network kind, clock gate and SRAM port.
POWER_RUN ?= build/signoff/hsc
power-table:
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON) flow/power_table.py --run $(POWER_RUN) --out $(FLOW_BUILD)/reports/power_table.rst

# Clock kinds of the power table for the listed cells of the hooks' tree (tests/power/clock_cells.tcl writes the
# list from the database after global routing), for a few hand-written names and for unknown names, which must fail.
test-power-table:
	$(PYTHON) tests/power/test_clock_kinds.py

# Distance between start and end of the worst paths into and out of the bank wrappers.
distance-report:
	HSC_ROOT=$(CURDIR) HSC_ODB=$(abspath $(PLACED_ODB)) openroad -no_splash -exit flow/report_distance.tcl

congestion: legal
	HSC_ROOT=$(CURDIR) openroad -threads $(FLOW_CORES) -no_splash -exit flow/congestion.tcl \
		2>&1 | tee $(FLOW_BUILD)/reports/congestion.log
