# Repair on the routed layout, as its own flow variant (make eco), not part of make signoff
#
# Reads the final database of the base variant with the parasitics that sign-off extracted from
# it, so it runs after make signoff. The repaired layout goes to results/.../eco, where
# 'signoff run signoff/madanga.toml -D results=build/flow/results/ihp-sg13g2/madanga/eco' judges
# it once make eco-gds has streamed it. The Makefile must include this file after its stage
# hashes, because the stamp name is built from FINAL_HASH.
#
# On flow_1039 the capture repair put its one delay cell in place, but the ECO route did not end
# clean: the router also worked on clock wires away from the two new nets, where its checker
# reads 79 markers on the routed layout already, and held 555 markers from pass to pass (run
# eco_1750; 8 shorts between clock and other nets after three passes in run eco_1817), and 82
# with the tree's non-default rule taken off (run eco_1834, a scratch change). See
# runs/eco_1834.rst.

ECO_RESULTS  := $(WORK)/results/ihp-sg13g2/madanga/eco
ECO_LOGS     := $(WORK)/logs/ihp-sg13g2/madanga/eco
ECO_REPORTS  := $(WORK)/reports/ihp-sg13g2/madanga/eco
ECO_SPEF_DIR ?= $(PROJECT)/build/signoff/madanga/parasitics
ECO_SPEF      = $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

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

ECO_INPUTS = $(PROJECT)/flow/eco.mk $(PROJECT)/flow/eco.tcl $(PROJECT)/flow/limit_violations.tcl
ECO_HASH  := $(call content_hash,$(ECO_INPUTS),$(FINAL_HASH))

.PHONY: eco eco-gds

eco: $(STAMPS)/eco.$(ECO_HASH)

# The sign-off parasitics must be newer than the layout they describe
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/final.$(FINAL_HASH) $(ECO_SPEF)
	rm -f $(STAMPS)/eco.* $(STAMPS)/eco-gds.*
	for spef in $(ECO_SPEF); do \
	    test $$spef -nt $(RESULTS)/6_final.odb || { echo "$$spef is older than 6_final.odb"; exit 1; }; \
	done
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_REPAIR=$(ECO_REPAIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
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
