# Repair on the routed layout, as its own flow variant (make eco, make eco-gds), not part of
# make signoff
#
# Reads the final database of the base variant with sign-off's extraction of it (signoff run
# --only parasitics, into $(WORK)/signoff_base) and writes the repaired layout to
# results/.../eco, which 'signoff run signoff/madanga.toml -D
# results=build/flow/results/ihp-sg13g2/madanga/eco' judges. The Makefile must include this
# file after its stage hashes, because the stamp names are built from GDS_HASH.
#
# Before the repair, the router's own check reads the base layout (flow/eco_base_drc.tcl). On
# flow_1039 it reads 79 Metal2 spacing markers, each on a single clock net of the tree's
# non-default rule, although the routing step ended with none; an ECO route that left those wires
# in place reworked their regions and did not end clean (runs eco_1750, eco_1817 and eco_1834,
# runs/eco_1834.rst). With those nets routed again from their guides, the ECO route ended with 0
# router markers (run eco_2244), but sign-off read 23 other clock nets of the rule open on the
# result (routing and LVS, run signoff_0059). With every net of the rule routed again (143 nets,
# run eco_0117) sign-off's routing check passed; that layout has had no GDS, DRC, LVS or whole
# sign-off, so the stage stays outside make signoff (runs/eco_2244.rst).

ECO_RESULTS  := $(WORK)/results/ihp-sg13g2/madanga/eco
ECO_LOGS     := $(WORK)/logs/ihp-sg13g2/madanga/eco
ECO_REPORTS  := $(WORK)/reports/ihp-sg13g2/madanga/eco
ECO_SIGNOFF  := $(WORK)/signoff_base
ECO_SPEF_DIR := $(ECO_SIGNOFF)/parasitics

# The repair: func (slew, capacitance, setup and hold on the function constraints) or capture
# (delay cells in front of the enable pins where scan_en misses hold in the scan capture set,
# with ECO_HOLD_MARGIN in ns). The flow reads the platform's copies of the cell and pad Liberty
# files, which differ from the kit's that scripts/capture_timing.tcl reads: on flow_1039 the
# worst scan_en hold path read 0.028 ns here and -0.001 ns there, so the margin is twice that
# offset.
ECO_REPAIR      ?= capture
ECO_HOLD_MARGIN ?= 0.06

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
           FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)

ECO_INPUTS = $(PROJECT)/flow/eco.mk $(PROJECT)/flow/eco.tcl $(PROJECT)/flow/limit_violations.tcl \
             $(PROJECT)/flow/eco_base_drc.tcl
ECO_HASH  := $(call content_hash,$(ECO_INPUTS),$(GDS_HASH))

.PHONY: eco eco-gds

eco: $(STAMPS)/eco.$(ECO_HASH)

# Sign-off's extraction of the base layout (a run with --only, which exits 0 when what it ran
# passed)
$(STAMPS)/eco-spef.$(GDS_HASH): $(STAMPS)/gds.$(GDS_HASH)
	rm -f $(STAMPS)/eco-spef.* $(STAMPS)/eco.* $(STAMPS)/eco-gds.*
	cd $(PROJECT) && signoff run signoff/madanga.toml --only parasitics --out $(ECO_SIGNOFF)
	test -s $(ECO_SPEF_DIR)/slow_1p08V_125C.spef -a -s $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
	echo $(GDS_HASH) > $@

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/eco-spef.$(GDS_HASH)
	rm -f $(STAMPS)/eco.* $(STAMPS)/eco-gds.*
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_BASE_DRC=$(ECO_REPORTS)/6_eco_base_drc.rpt \
	NUM_CORES=$(NUM_CORES) $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/flow/eco_base_drc.tcl \
	    > $(ECO_REPORTS)/6_eco_base_drc.log 2>&1 || { tail -5 $(ECO_REPORTS)/6_eco_base_drc.log; exit 1; }
	tail -1 $(ECO_REPORTS)/6_eco_base_drc.log
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_REPAIR=$(ECO_REPAIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_BASE_DRC=$(ECO_REPORTS)/6_eco_base_drc.rpt
	test -s $(ECO_RESULTS)/6_1_fill.odb
	grep -q "FLW-0960.*extracted after ECO" $(ECO_LOGS)/6_eco.log
	$(ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(ECO_RESULTS)/6_final.odb
	echo $(ECO_HASH) > $@

# GDS of the repaired layout, with the seal ring and fill of the gds stage
eco-gds: $(STAMPS)/eco-gds.$(ECO_HASH)

$(STAMPS)/eco-gds.$(ECO_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_sealed.gds \
	    $(ECO_RESULTS)/6_top_filled.gds
	$(ORFS_ECO) do-gds
	mv $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_merged.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	    -rd input=$(ECO_RESULTS)/6_merged.gds -rd output=$(ECO_RESULTS)/6_sealed.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_metal \
	    -rd output_file=$(ECO_RESULTS)/6_top_filled.gds $(ECO_RESULTS)/6_sealed.gds
	klayout -b -r $(PROJECT)/scripts/metal_fill.drc -rd input=$(ECO_RESULTS)/6_top_filled.gds \
	    -rd output=$(ECO_RESULTS)/6_final.gds -rd topcell=madanga
	test -s $(ECO_RESULTS)/6_final.gds
	echo $(ECO_HASH) > $@
