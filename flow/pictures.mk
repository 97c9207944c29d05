# Layout pictures: cells by unit, the CLK tree and the routed layout

# The title names the commit, or a run given as in PICTURE_RUN="run flow_1923, commit af95864"
PICTURE_RUN ?= commit $(shell git -C $(PROJECT) rev-parse --short HEAD)

# With -exit the GUI also closes on an error in its script, which then fails the target
PICTURE_GUI = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit

.PHONY: pictures

pictures: final
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_SHAPES=$(REPORTS)/3_place_units.txt PICTURE_RUN="$(PICTURE_RUN)" \
	    $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/flow/unit_picture.tcl
	$(PYTHON_EXE) $(PROJECT)/flow/draw_picture.py $(REPORTS)/3_place_units.txt $(REPORTS)/3_place_units.png
	PICTURE_ODB=$(RESULTS)/4_cts.odb PICTURE_SHAPES=$(REPORTS)/4_cts_clock.txt PICTURE_RUN="$(PICTURE_RUN)" \
	    $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/flow/clock_picture.tcl
	$(PYTHON_EXE) $(PROJECT)/flow/draw_picture.py $(REPORTS)/4_cts_clock.txt $(REPORTS)/4_cts_clock.png
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE=$(REPORTS)/6_final_route.png PICTURE_RUN="$(PICTURE_RUN)" \
	    $(PICTURE_GUI) $(PROJECT)/flow/route_picture.tcl
	test -s $(REPORTS)/3_place_units.png -a -s $(REPORTS)/4_cts_clock.png -a -s $(REPORTS)/6_final_route.png
