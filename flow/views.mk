# Views for integration, written from the final layout into $(WORK)/views

VIEWS         = $(WORK)/views
VIEWS_ODB     = $(RESULTS)/6_final.odb
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift bist capture

# SPEF comes from the whole sign-off run on this layout
views_path   = $(if $(filter /%,$(1)),$(1),$(PROJECT)/$(1))
VIEWS_SIGNED = $(call views_path,$(SIGNED))

VIEWS_FILES = gds/madanga.gds lef/madanga.lef verilog/madanga.v pads.csv pads.rst \
              $(foreach corner,$(VIEWS_CORNERS),lib/madanga_$(corner).lib spef/madanga_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),sdc/madanga_$(mode).sdc)

OPENROAD_VIEWS = $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/write_views.tcl

.PHONY: views

views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(addprefix $(VIEWS)/,$(VIEWS_FILES)) $(VIEWS_SIGNED)/report.json \
                       $(PROJECT)/scripts/manifest.py
	$(PYTHON_EXE) $(PROJECT)/scripts/manifest.py --views $(VIEWS) --project $(PROJECT) \
	    --odb $(VIEWS_ODB) --signed $(VIEWS_SIGNED)/report.json $(VIEWS_FILES)

# Layout and netlist as the flow left them
$(VIEWS)/gds/madanga.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/verilog/madanga.v: $(RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lef/madanga.lef: $(VIEWS_ODB) $(PROJECT)/scripts/write_views.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.part $(OPENROAD_VIEWS) > $(VIEWS)/lef.log 2>&1 \
	    || { tail -5 $(VIEWS)/lef.log; exit 1; }
	mv $@.part $@

# Function-mode timing model, one session per corner
$(VIEWS)/lib/madanga_%.lib: $(VIEWS_ODB) $(VIEWS_SIGNED)/parasitics/%.spef $(PROJECT)/sdc/madanga_func.sdc \
                            $(PROJECT)/scripts/write_views.tcl $(PROJECT)/scripts/corner_libs.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SIGNED)/parasitics/$*.spef \
	VIEWS_SDC=$(PROJECT)/sdc/madanga_func.sdc VIEWS_LIB=$@.part \
	    $(OPENROAD_VIEWS) > $(VIEWS)/lib_$*.log 2>&1 || { tail -5 $(VIEWS)/lib_$*.log; exit 1; }
	mv $@.part $@

$(VIEWS)/spef/madanga_%.spef: $(VIEWS_SIGNED)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# The bist and capture files read their neighbours from the same folder
$(VIEWS)/sdc/madanga_%.sdc: $(PROJECT)/sdc/madanga_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pads.csv $(VIEWS)/pads.rst &: $(VIEWS_ODB) $(PROJECT)/scripts/pad_table.tcl
	mkdir -p $(VIEWS)
	PADS_ODB=$(VIEWS_ODB) PADS_CSV=$(VIEWS)/pads.csv PADS_RST=$(VIEWS)/pads.rst \
	    $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/pad_table.tcl
