# Line partition flow targets

include $(dir $(lastword $(MAKEFILE_LIST)))lib/orfs.mk

.PHONY: ec_line-synth ec_line-floorplan ec_line-gpl ec_line-place ec_line-report ec_line-clean

ec_line-synth:
	$(call orfs,ec_line,synth)

ec_line-floorplan:
	$(call orfs,ec_line,floorplan)

# Stop after global placement, as CI does
ec_line-gpl:
	$(call orfs,ec_line,synth)
	$(call orfs,ec_line,floorplan)
	$(call orfs,ec_line,3_3_place_gp)

ec_line-place:
	$(call orfs,ec_line,place)

# Report cells and the timing of both functional modes on the placed design
ec_line-report: ec_line-place
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=3_report_cells)
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_212 MODE_SDC=constraints/ec_line/FUNC_212.sdc)
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_106 MODE_SDC=constraints/ec_line/FUNC_106.sdc)

ec_line-clean:
	rm -rf build/ec_line/results build/ec_line/logs build/ec_line/reports build/ec_line/objects

# Abstract and timing views of the placed partition, one corner a session
EC_LINE_VIEW_SOURCE ?= 3_place
ec_line-views:
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/ec_line/views.tcl RUN_LOG_NAME_STEM=4_views_SS VIEW_CORNER=SS \
		VIEW_SOURCE=$(EC_LINE_VIEW_SOURCE) VIEW_SDC=constraints/ec_line/views.sdc VIEW_LIB_FILES='$$(SLOW_LIB_FILES)')
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/ec_line/views.tcl RUN_LOG_NAME_STEM=4_views_FF VIEW_CORNER=FF \
		VIEW_SOURCE=$(EC_LINE_VIEW_SOURCE) VIEW_SDC=constraints/ec_line/views.sdc VIEW_LIB_FILES='$$(FAST_LIB_FILES)')
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/ec_line/views.tcl RUN_LOG_NAME_STEM=4_views_TT VIEW_CORNER=TT \
		VIEW_SOURCE=$(EC_LINE_VIEW_SOURCE) VIEW_SDC=constraints/ec_line/views.sdc VIEW_LIB_FILES='$$(TC_NLDM_LIB_FILES)')
