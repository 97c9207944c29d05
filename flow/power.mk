# Power of the three workloads at the typical and slow corners, from the final layout

POWER           = $(WORK)/power
POWER_ODB       = $(RESULTS)/6_final.odb
POWER_WORKLOADS = workload fixed idle
POWER_CORNERS   = typ_1p20V_25C slow_1p08V_125C

# Sign-off folders with the activity of each workload, where make signoff and own-checks
# leave them
power_path     = $(if $(filter /%,$(1)),$(1),$(PROJECT)/$(1))
POWER_SIGNED   = $(call power_path,$(SIGNED))
POWER_RUN_workload = $(POWER_SIGNED)
POWER_RUN_fixed    = $(dir $(POWER_SIGNED))power_fixed
POWER_RUN_idle     = $(dir $(POWER_SIGNED))power_idle

POWER_SCRIPTS = $(PROJECT)/scripts/power_report.tcl $(PROJECT)/scripts/corner_libs.tcl \
                $(PROJECT)/sdc/madanga_func.sdc

.PHONY: power

# Activity as SAIF, checked against the final database
define power_activity
$(POWER)/$(1).saif: $(POWER_ODB) $(POWER_RUN_$(1))/report.json $(POWER_RUN_$(1))/activity/activity.tcl \
                    $(PROJECT)/scripts/activity_saif.py
	mkdir -p $(POWER)
	$(PYTHON_EXE) $(PROJECT)/scripts/activity_saif.py --run $(POWER_RUN_$(1)) --workload test=$(1) \
	    --odb $(POWER_ODB) --saif $$@.part --summary $(POWER)/$(1)_toggles.txt
	mv $$@.part $$@
endef

# One OpenROAD session per workload and corner
define power_report
$(POWER)/$(1)_$(2).json: $(POWER)/$(1).saif $(POWER_ODB) $(POWER_SIGNED)/parasitics/$(2).spef $(POWER_SCRIPTS)
	rm -f $$@
	POWER_CORNER=$(2) POWER_WORKLOAD=test=$(1) POWER_ODB=$(POWER_ODB) \
	POWER_SPEF=$(POWER_SIGNED)/parasitics/$(2).spef POWER_SAIF=$(POWER)/$(1).saif \
	POWER_SDC=$(PROJECT)/sdc/madanga_func.sdc POWER_TEXT=$(POWER)/$(1)_$(2).txt POWER_JSON=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/power_report.tcl \
	    > $(POWER)/$(1)_$(2).log 2>&1 || { tail -5 $(POWER)/$(1)_$(2).log; exit 1; }
	tail -1 $(POWER)/$(1)_$(2).log
endef

$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_activity,$(workload))))
$(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),\
    $(eval $(call power_report,$(workload),$(corner)))))

# Ratios and IR drop, judged on every call
power: $(foreach workload,$(POWER_WORKLOADS),$(foreach corner,$(POWER_CORNERS),$(POWER)/$(workload)_$(corner).json))
	$(PYTHON_EXE) $(PROJECT)/scripts/power_summary.py --figures $(POWER) \
	    --signed $(POWER_SIGNED)/report.json --out $(POWER)/summary.txt
