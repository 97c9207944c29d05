# Madanga-ANC build: each stage reruns when the content of its inputs changes

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
WORK      := $(PROJECT)/build/flow
STAMPS    := $(WORK)/stamps
RESULTS   := $(WORK)/results/ihp-sg13g2/madanga/base
REPORTS   := $(WORK)/reports/ihp-sg13g2/madanga/base
OPENROAD  ?= openroad

# Runs repeat exactly only at a fixed thread count
NUM_CORES := 6

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
       FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

# Stage inputs. VERILOG_FILES and SDC_FILE may be given on the command line.
SYNTH_INPUTS     = $(or $(VERILOG_FILES),$(wildcard $(PROJECT)/rtl/*.sv) $(PROJECT)/design.json) \
                   $(or $(SDC_FILE),$(PROJECT)/sdc/madanga_func.sdc) \
                   $(PROJECT)/flow/synth.mk
FLOORPLAN_INPUTS = $(PROJECT)/flow/config.mk $(PROJECT)/flow/pad_ring.tcl \
                   $(PROJECT)/flow/make_tracks.tcl $(PROJECT)/flow/fastroute.tcl \
                   $(PROJECT)/flow/post_floorplan.tcl $(PROJECT)/flow/macro_place.tcl \
                   $(PROJECT)/flow/tapcell.tcl $(PROJECT)/flow/pdn.tcl $(PROJECT)/flow/post_pdn.tcl \
                   $(PROJECT)/flow/checks.tcl
PLACE_INPUTS     = $(PROJECT)/flow/config.mk $(PROJECT)/flow/post_resize.tcl $(PROJECT)/flow/post_place.tcl \
                   $(PROJECT)/flow/scan_stitch.tcl \
                   $(PROJECT)/flow/checks.tcl

# Hash of a stage: its own inputs and the hash of the stage before
content_hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

SYNTH_HASH     := $(call content_hash,$(SYNTH_INPUTS),flow)
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_HASH     := $(call content_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))

.PHONY: all synth floorplan place report-place check-floorplan check-scan model-test four-state early bench ci clean

all: place

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)

$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	test -s $(RESULTS)/1_synth.odb
	mkdir -p $(STAMPS) && echo $(SYNTH_HASH) > $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	test -s $(RESULTS)/2_floorplan.odb
	echo $(FLOORPLAN_HASH) > $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) clean_place
	$(ORFS) do-place
	test -s $(RESULTS)/3_place.odb
	echo $(PLACE_HASH) > $@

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
	signoff run signoff/madanga.toml --only lock,design,bench

# Scan chains on the placed design
check-scan: place
	CHECK_SCAN_ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/check_scan.tcl

# Reference model tests and the four-state simulation of the RTL
model-test:
	python3 model/test_model.py

four-state:
	bash scripts/four_state.sh

ci: bench model-test four-state check-floorplan check-scan early

clean:
	rm -rf $(WORK)
