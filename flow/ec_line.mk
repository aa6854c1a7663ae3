# Line partition flow targets

include $(dir $(lastword $(MAKEFILE_LIST)))lib/orfs.mk
include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

.PHONY: ec_line-synth ec_line-floorplan ec_line-gpl ec_line-place ec_line-cts ec_line-grt ec_line-route ec_line-final
.PHONY: ec_line-report ec_line-clean ec_line-views ec_line-timing ec_line-scan ec_line-picture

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

# Each stage starts from the database that the one before it saved
ec_line-cts:
	$(call orfs,ec_line,cts)

ec_line-grt:
	$(call orfs,ec_line,grt)

ec_line-route:
	$(call orfs,ec_line,route)

# Fill, final report and GDS
ec_line-final:
	$(call orfs,ec_line,finish)

# Report cells and the timing of both functional modes on the placed design
ec_line-report: ec_line-place
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl RUN_LOG_NAME_STEM=3_report_cells)
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_212 MODE_SDC=constraints/ec_line/FUNC_212.sdc)
	$(call orfs,ec_line,run RUN_SCRIPT=$(CURDIR)/flow/lib/mode_timing.tcl RUN_LOG_NAME_STEM=3_report_FUNC_106 MODE_SDC=constraints/ec_line/FUNC_106.sdc)

ec_line-clean:
	rm -rf build/ec_line/results build/ec_line/logs build/ec_line/reports build/ec_line/objects

# The partition's final database is the ECO's once that has run
EC_LINE_BASE := build/ec_line/results/asap7/ec_line/base
EC_LINE_ECO_VARIANT ?= eco
EC_LINE_ECO_RESULTS := build/ec_line/results/asap7/ec_line/$(EC_LINE_ECO_VARIANT)
EC_LINE_VARIANT ?= $(if $(wildcard $(EC_LINE_ECO_RESULTS)/6_final.odb),eco,base)
EC_LINE_RESULTS := build/ec_line/results/asap7/ec_line/$(EC_LINE_VARIANT)

# Abstract and timing views, one corner and mode a session, from the routed partition once it exists
EC_LINE_VIEW_SOURCE ?= $(if $(wildcard $(EC_LINE_RESULTS)/6_final.odb),6_final,3_place)
EC_LINE_VIEWS := build/ec_line/views
EC_LINE_VIEW_SDC_FUNC_212 := constraints/ec_line/views.sdc
EC_LINE_VIEW_SDC_FUNC_106 := constraints/ec_line/views_FUNC_106.sdc
EC_LINE_VIEW_NAME_FUNC_212 = ec_line_$(1)
EC_LINE_VIEW_NAME_FUNC_106 = ec_line_FUNC_106_$(1)

ec_line-views: $(VIEW_PLAIN_LIBS)/done
	$(foreach mode,FUNC_212 FUNC_106,$(foreach corner,SS FF TT,$(call view,ec_line,$(EC_LINE_VARIANT),$(EC_LINE_VIEW_SOURCE),$(mode),$(corner),$(EC_LINE_VIEW_SDC_$(mode)),$(EC_LINE_VIEWS),$(call EC_LINE_VIEW_NAME_$(mode),$(corner)),,$(if $(filter FUNC_212:SS,$(mode):$(corner)),VIEW_LEF=$(CURDIR)/$(EC_LINE_VIEWS)/ec_line.lef))))

# Slack of every mode at both corners and the clock insertion, on a saved stage
EC_LINE_REPORT_SOURCE ?= $(if $(wildcard $(EC_LINE_RESULTS)/6_final.odb),6_final,4_cts)

define ec_line_timing
	$(call orfs,ec_line,run FLOW_VARIANT=$(EC_LINE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/ec_line/timing_report.tcl \
		RUN_LOG_NAME_STEM=8_timing_$(EC_LINE_REPORT_SOURCE)_$(1)_$(2) REPORT_SOURCE=$(EC_LINE_REPORT_SOURCE) \
		REPORT_CORNER=$(2) MODE_SDC=constraints/ec_line/$(1).sdc REPORT_LIB_FILES='$$($(3))')

endef

ec_line-timing:
	$(foreach mode,FUNC_212 FUNC_106 SCAN_SHIFT,$(foreach entry,SS:SLOW_LIB_FILES FF:FAST_LIB_FILES,$(call ec_line_timing,$(mode),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
	grep -h "^insertion\|^worst slack\|^tns\|^report: reading" build/ec_line/logs/asap7/ec_line/$(EC_LINE_VARIANT)/8_timing_$(EC_LINE_REPORT_SOURCE)_*.log

# Trace the scan chains of a saved stage and write their order for the shift simulation
EC_LINE_TRACE_SOURCE ?= $(if $(wildcard $(EC_LINE_RESULTS)/6_final.odb),6_final,3_place)
ec_line-scan:
	$(call orfs,ec_line,run FLOW_VARIANT=$(EC_LINE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/ec_line/scan_trace.tcl \
		RUN_LOG_NAME_STEM=9_scan_trace_$(EC_LINE_TRACE_SOURCE) TRACE_SOURCE=$(EC_LINE_TRACE_SOURCE))

# Picture of the routed partition for the run records
ec_line-picture: $(EC_LINE_RESULTS)/6_final.odb
	mkdir -p build/ec_line/pictures
	echo "read_db $<; write_def build/ec_line/pictures/ec_line_route.def" | openroad -no_splash -exit >/dev/null
	PICTURE_LAYERS=M4,M5 $(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 build/ec_line/pictures/ec_line_route.def \
		runs/pictures/ec_line_route.png 700

# ECO on the routed partition
# Each mode is measured at every corner, one session each, on the base variant's final database. Sign-off judges slew
# at SS, where the larger clock gates' test enables first reached 326 ps (run ec_line-eco-3). The
# ECO then delays the hold endpoints below 2 ps and splits the nets whose loads see more than 300 ps of slew, routes
# the touched nets again and writes the eco variant, which the final report and GDS steps finish as usual.
# A hold endpoint gets one BUFx2 for each 8 ps of its miss, and a chain is held to the slow corner's setup at 20 ps a
# buffer: the crossings between the legs carry the top's spread between them (the mode constraints' hold between the
# clocks) and miss by up to about 60 ps, where one buffer an endpoint served the other misses of a few ps.
# The logic of the setup paths within 20 ps at SS goes to SLVT where its hold allows: line_sample_valid, whose
# partition slack counts from the line budget, missed setup by 9.5 ps in flat timing (run lepidolite_ec-eco-4).
# The router, keeping the old wires, found no access point on this flop's scan enable (DRT-1231, run ec_line-eco-3), so
# its net is routed again with the buffers' nets. Pins where a later route stops go on the list in the ECO's folder.
EC_LINE_ECO_REROUTE_PINS := u_tone.u_fifo.g_entry[4].entry[74]$$$$_DFF_P_/SE
EC_LINE_ECO_LOG := build/ec_line/logs/asap7/ec_line/$(EC_LINE_ECO_VARIANT)/6_eco.log
EC_LINE_ECO_MEASURES := $(foreach mode,FUNC_212 FUNC_106 SCAN_SHIFT,$(mode):SS:SLOW_LIB_FILES $(mode):TT:TC_NLDM_LIB_FILES \
	$(mode):FF:FAST_LIB_FILES)
EC_LINE_ECO_SETTINGS := FLOW_VARIANT=$(EC_LINE_ECO_VARIANT) NUM_CORES=4 ECO_START=$(CURDIR)/$(EC_LINE_BASE)/6_final \
	ECO_OUT=$(CURDIR)/$(EC_LINE_ECO_RESULTS)/measure ECO_HOLD_MARGIN_PS=5 ECO_HOLD_FIX_PS=2 ECO_SETUP_KEEP_PS=100 \
	ECO_HOLD_STEP_PS=8 ECO_HOLD_STEP_SLOW_PS=20 ECO_SETUP_VT_PS=20 ECO_SETUP_VT_HOLD_PS=30 \
	ECO_MAX_SLEW_PS=300 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SPLIT_BUFFER=BUFx12f_ASAP7_75t_SL \
	ECO_REROUTE_PINS='$(EC_LINE_ECO_REROUTE_PINS)'

# The kit's clock gates carry a 'when' on their clock arc, so OpenSTA passes no edge through a gate whose test enable is
# held at 1 and leaves the registers behind it untimed in SCAN_SHIFT. The measurement reads run-time copies of the
# sequential views without that condition, as sign-off times those registers.
EC_LINE_ECO_LIBS := build/ec_line/eco_libs
define ec_line_eco_measure
	$(call orfs,ec_line,run $(EC_LINE_ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_measure.tcl \
		RUN_LOG_NAME_STEM=6_eco_measure_$(1)_$(2) ECO_MODE=$(1) ECO_CORNER=$(2) \
		ECO_SDC=$(CURDIR)/constraints/ec_line/$(1).sdc \
		ECO_LIB_FILES='$$(foreach lib,$$($(3)),$$(if $$(findstring _SEQ_,$$(lib)),$(CURDIR)/$(EC_LINE_ECO_LIBS)/$$(notdir $$(lib)),$$(lib)))')
	test -f $(EC_LINE_ECO_RESULTS)/measure/slew_$(1)_$(2).txt

endef

EC_LINE_ECO_RUN = $(call orfs,ec_line,run $(EC_LINE_ECO_SETTINGS) \
	ECO_REROUTE_PINS_FILE=$(CURDIR)/$(EC_LINE_ECO_RESULTS)/reroute_pins.txt RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	RUN_LOG_NAME_STEM=6_eco)

.PHONY: ec_line-eco
ec_line-eco: $(EC_LINE_BASE)/6_final.odb
	rm -rf $(EC_LINE_ECO_RESULTS) $(EC_LINE_ECO_LIBS)
	mkdir -p $(EC_LINE_ECO_RESULTS)/measure $(EC_LINE_ECO_LIBS)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $$lib > $(EC_LINE_ECO_LIBS)/$$(basename $$lib); \
	done
	$(foreach entry,$(EC_LINE_ECO_MEASURES),$(call ec_line_eco_measure,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry)))))
	$(call eco_attempts,EC_LINE_ECO_RUN,$(EC_LINE_ECO_LOG),$(EC_LINE_ECO_RESULTS)/reroute_pins.txt,eco)
	test -f $(EC_LINE_ECO_RESULTS)/6_1_fill.odb
	$(call orfs,ec_line,FLOW_VARIANT=$(EC_LINE_ECO_VARIANT) do-6_report do-gds)
	test -f $(EC_LINE_ECO_RESULTS)/6_final.gds
