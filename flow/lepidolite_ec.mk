# Top flow targets

include $(dir $(lastword $(MAKEFILE_LIST)))lib/orfs.mk

.PHONY: lepidolite_ec-synth lepidolite_ec-floorplan lepidolite_ec-gpl lepidolite_ec-place \
	lepidolite_ec-cts lepidolite_ec-grt lepidolite_ec-route lepidolite_ec-final \
	lepidolite_ec-report lepidolite_ec-check lepidolite_ec-clean lepidolite_ec-picture

top_orfs = $(call orfs,lepidolite_ec,$(1))

lepidolite_ec-synth:
	$(call top_orfs,synth)

lepidolite_ec-floorplan:
	$(call top_orfs,floorplan)

# Stop after global placement, as CI does
lepidolite_ec-gpl:
	$(call top_orfs,3_3_place_gp)

lepidolite_ec-place:
	$(call top_orfs,place)

# Each stage starts from the database that the one before it saved
lepidolite_ec-cts:
	$(call top_orfs,cts)

lepidolite_ec-grt:
	$(call top_orfs,grt)

lepidolite_ec-route:
	$(call top_orfs,route)

# Fill, final report and GDS
lepidolite_ec-final:
	$(call top_orfs,finish)

# Report cells and the timing of both functional modes on the placed design
lepidolite_ec-report: lepidolite_ec-place
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=3_report_cells)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_212 MODE_SDC=constraints/lepidolite_ec/FUNC_212.sdc)
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_106 MODE_SDC=constraints/lepidolite_ec/FUNC_106.sdc \
		EC_LINE_SLOW_LIB=$(CURDIR)/build/ec_line/views/ec_line_FUNC_106_SS.lib)

# Hold the placed top to the floorplan and scan targets, then show that a top routed up to M8 fails
TOP_RESULTS := build/lepidolite_ec/results/asap7/lepidolite_ec/base
TOP_PLACED ?= $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb) $(TOP_RESULTS)/3_place.odb)
lepidolite_ec-check:
	python3 scripts/check_floorplan.py $(TOP_PLACED)
	@echo "check_floorplan: bad case tests/cases/floorplan_bad"
	@! python3 scripts/check_floorplan.py $(TOP_PLACED) --settings tests/cases/floorplan_bad/config.mk > build/lepidolite_ec/floorplan_bad.log
	@grep "^FAIL routing layers" build/lepidolite_ec/floorplan_bad.log

lepidolite_ec-clean:
	rm -rf build/lepidolite_ec/results build/lepidolite_ec/logs build/lepidolite_ec/reports build/lepidolite_ec/objects

# Picture of the top for the run records, from its latest stage with a clock tree
TOP_PICTURE_SOURCE ?= $(if $(wildcard $(TOP_RESULTS)/6_final.odb),6_final,4_cts)
lepidolite_ec-picture:
	mkdir -p build/lepidolite_ec/pictures
	echo "read_db $(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb; write_def build/lepidolite_ec/pictures/top.def" | openroad -no_splash -exit >/dev/null
	PICTURE_LAYERS=M1,M4,M5,M6 $(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 \
		build/lepidolite_ec/pictures/top.def runs/pictures/lepidolite_ec_$(TOP_PICTURE_SOURCE).png 700 build/ec_line/views/ec_line.lef
