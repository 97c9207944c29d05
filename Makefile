# Madanga-ANC build: each stage reruns when the content of its inputs changes

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
WORK      ?= $(PROJECT)/build/flow
STAMPS    := $(WORK)/stamps
RESULTS   := $(WORK)/results/ihp-sg13g2/madanga/base
REPORTS   := $(WORK)/reports/ihp-sg13g2/madanga/base
OPENROAD  ?= openroad
PYTHON_EXE ?= python3

# Runs repeat exactly only at a fixed thread count
NUM_CORES := 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
       FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

# Stage inputs. VERILOG_FILES and SDC_FILE may be given on the command line.
SYNTH_INPUTS     = $(or $(VERILOG_FILES),$(wildcard $(PROJECT)/rtl/*.sv) $(PROJECT)/design.json) \
                   $(or $(SDC_FILE),$(PROJECT)/sdc/madanga_func.sdc) \
                   $(PROJECT)/flow/synth.mk
FLOORPLAN_INPUTS = $(PROJECT)/flow/config.mk $(PROJECT)/flow/parasitics.tcl $(PROJECT)/flow/pad_ring.tcl \
                   $(PROJECT)/flow/make_tracks.tcl $(PROJECT)/flow/fastroute.tcl \
                   $(PROJECT)/flow/post_floorplan.tcl $(PROJECT)/flow/macro_place.tcl \
                   $(PROJECT)/flow/tapcell.tcl $(PROJECT)/flow/pdn.tcl $(PROJECT)/flow/post_pdn.tcl \
                   $(PROJECT)/flow/checks.tcl
PLACE_INPUTS     = $(PROJECT)/flow/config.mk $(PROJECT)/flow/post_resize.tcl $(PROJECT)/flow/post_place.tcl \
                   $(PROJECT)/flow/unit_fences.tcl $(PROJECT)/flow/unit_cells.tcl \
                   $(PROJECT)/flow/post_global_place.tcl $(PROJECT)/flow/scan_stitch.tcl \
                   $(PROJECT)/flow/checks.tcl
CTS_INPUTS       = $(PROJECT)/flow/cts.mk $(PROJECT)/flow/clock_trunk.tcl $(PROJECT)/flow/post_cts.tcl \
                   $(PROJECT)/flow/repair_modes.tcl $(PROJECT)/sdc/madanga_shift.sdc \
                   $(PROJECT)/sdc/madanga_capture.sdc $(PROJECT)/sdc/madanga_bist.sdc
GRT_INPUTS       = $(PROJECT)/flow/route.mk $(PROJECT)/flow/pre_global_route.tcl $(PROJECT)/flow/sram_antennas.tcl \
                   $(PROJECT)/flow/post_global_route.tcl $(PROJECT)/flow/limit_violations.tcl
ROUTE_INPUTS     = $(PROJECT)/flow/route.mk $(PROJECT)/flow/pre_route.tcl
FINAL_INPUTS     = $(PROJECT)/flow/route.mk
GDS_INPUTS       = $(PROJECT)/Makefile $(PROJECT)/scripts/metal_fill.drc

# Hash of a stage: its own inputs and the hash of the stage before
content_hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

SYNTH_HASH     := $(call content_hash,$(SYNTH_INPUTS),flow)
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_HASH     := $(call content_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))
CTS_HASH       := $(call content_hash,$(CTS_INPUTS),$(PLACE_HASH))
GRT_HASH       := $(call content_hash,$(GRT_INPUTS),$(CTS_HASH))
ROUTE_HASH     := $(call content_hash,$(ROUTE_INPUTS),$(GRT_HASH))
FINAL_HASH     := $(call content_hash,$(FINAL_INPUTS),$(ROUTE_HASH))
GDS_HASH       := $(call content_hash,$(GDS_INPUTS),$(FINAL_HASH))

.PHONY: all synth floorplan place cts grt route final gds report-place check-floorplan check-scan \
        model-test four-state out-stage mute-proof early bench ci signoff own-checks clean

all: gds

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
gds: $(STAMPS)/gds.$(GDS_HASH)

# A stage removes its own stamp and every later one before it starts
later_stamps = $(foreach stage,$(1),$(STAMPS)/$(stage).*)

$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(call later_stamps,synth floorplan place cts grt route final gds)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	test -s $(RESULTS)/1_synth.odb
	mkdir -p $(STAMPS) && echo $(SYNTH_HASH) > $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(call later_stamps,floorplan place cts grt route final gds)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	test -s $(RESULTS)/2_floorplan.odb
	echo $(FLOORPLAN_HASH) > $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(call later_stamps,place cts grt route final gds)
	$(ORFS) clean_place
	$(ORFS) do-place
	test -s $(RESULTS)/3_place.odb
	echo $(PLACE_HASH) > $@

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(call later_stamps,cts grt route final gds)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	test -s $(RESULTS)/4_cts.odb
	echo $(CTS_HASH) > $@

# Global route keeps its own database, so that detailed routing starts only from a result
# that has been looked at
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(call later_stamps,grt route final gds)
	$(ORFS) clean_route
	$(ORFS) do-grt
	test -s $(RESULTS)/5_1_grt.odb
	echo $(GRT_HASH) > $@

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(call later_stamps,route final gds)
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $(RESULTS)/5_route.odb
	echo $(ROUTE_HASH) > $@

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(call later_stamps,final gds)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	test -s $(RESULTS)/6_final.odb
	echo $(FINAL_HASH) > $@

# GDS from the final database, then the seal ring round the die and fill inside it: the kit's
# fill on Activ, GatPoly, TopMetal1 and TopMetal2 (about 20 minutes and 18 GB on this die), and
# scripts/metal_fill.drc on Metal1 to Metal5, whose tighter pitch the 800 um windows of the
# core need.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
DIE_SIZE    = 2368.0
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(STAMPS)/gds.$(GDS_HASH): $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(call later_stamps,gds) $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds \
	    $(RESULTS)/6_sealed.gds $(RESULTS)/6_top_filled.gds
	$(ORFS) do-gds
	mv $(RESULTS)/6_final.gds $(RESULTS)/6_merged.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	    -rd input=$(RESULTS)/6_merged.gds -rd output=$(RESULTS)/6_sealed.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_metal \
	    -rd output_file=$(RESULTS)/6_top_filled.gds $(RESULTS)/6_sealed.gds
	klayout -b -r $(PROJECT)/scripts/metal_fill.drc -rd input=$(RESULTS)/6_top_filled.gds \
	    -rd output=$(RESULTS)/6_final.gds -rd topcell=madanga
	test -s $(RESULTS)/6_final.gds
	echo $(GDS_HASH) > $@

# Floorplan targets on the placed design
check-floorplan: place
	CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_PLACE_ODB=$(RESULTS)/3_place.odb \
	CHECK_CONFIG=$(PROJECT)/flow/config.mk \
	    $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/check_floorplan.tcl

# Placed timing, congestion and a picture
PICTURE ?= $(REPORTS)/3_place.png

report-place: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE=$(PICTURE) PICTURE_RUDY=$(REPORTS)/3_place_rudy.csv \
	PICTURE_REPORT=$(REPORTS)/3_place_congestion.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -gui $(PROJECT)/flow/place_picture.tcl
	cat $(REPORTS)/3_place_congestion.txt

# Constraints and taps on the placed design
early: place
	signoff run signoff/madanga.toml --early $(RESULTS)/3_place.odb

# Lock, design and testbench checks of sign-off
bench:
	signoff run signoff/madanga.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Scan chains on the placed design
check-scan: place
	CHECK_SCAN_ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/check_scan.tcl

# Reference model tests and the four-state simulation of the RTL
model-test:
	python3 model/test_model.py

four-state:
	bash scripts/four_state.sh

# Output stage's clamps and overload reset, which the pins cannot reach
out-stage:
	bash tb/out_stage_test.sh

# Proof that the mute condition's enable_frame term is redundant (a mutant that no test can catch)
mute-proof:
	rm -rf build/mute_term_proof
	cd tests && sby -f -d ../build/mute_term_proof mute_term.sby proof

ci: bench model-test four-state out-stage mute-proof check-floorplan check-scan early

# Whole sign-off from a clean build. OWN_CHECKS holds the project's own check commands,
# separated by semicolons. Each runs whatever the verdict of the others.
SIGNED    := build/signoff/madanga
OWN_CHECKS ?= \
    bash scripts/four_state.sh; \
    CHECK_SCAN_ODB=$(RESULTS)/6_final.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_scan.tcl; \
    bash scripts/scan_shift.sh $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.txt; \
    CLOCK_TREE_ODB=$(RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(SIGNED)/parasitics $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl; \
    CAPTURE_ODB=$(RESULTS)/6_final.odb CAPTURE_SPEF=$(SIGNED)/parasitics $(OPENROAD) -no_init -no_splash -exit scripts/capture_timing.tcl; \
    $(PYTHON_EXE) scripts/tm2_spacing.py $(RESULTS)/6_final.gds madanga; \
    UTILIZATION_ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl; \
    signoff run signoff/madanga.toml --only power -D workload=test=fixed,seed=2 --out build/signoff/power_fixed; \
    signoff run signoff/madanga.toml --only power -D workload=test=idle,seed=3 --out build/signoff/power_idle; \
    python3 scripts/power_ratio.py --workload $(SIGNED)/report.json --fixed build/signoff/power_fixed/report.json --idle build/signoff/power_idle/report.json

signoff:
	rm -rf $(WORK)
	$(MAKE) gds
	status=0; signoff run signoff/madanga.toml --record --out $(SIGNED) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks on the built layout, once a whole sign-off run has left its parasitics
own-checks:
	status=0; checks='$(OWN_CHECKS)'; \
	IFS=';'; for check in $$checks; do sh -c "$$check" || status=1; done; \
	exit $$status

clean:
	rm -rf $(WORK)

# Pictures, power reports and integration views of the built layout
include $(PROJECT)/flow/pictures.mk
include $(PROJECT)/flow/power.mk
include $(PROJECT)/flow/views.mk
include $(PROJECT)/flow/eco.mk
