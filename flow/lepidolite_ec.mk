# Top flow targets

include $(dir $(lastword $(MAKEFILE_LIST)))lib/orfs.mk

.PHONY: lepidolite_ec-synth lepidolite_ec-floorplan lepidolite_ec-gpl lepidolite_ec-place \
	lepidolite_ec-cts lepidolite_ec-grt lepidolite_ec-route lepidolite_ec-final \
	lepidolite_ec-report lepidolite_ec-check lepidolite_ec-clean lepidolite_ec-picture lepidolite_ec-floorplan-picture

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
# Picture of the partitions, SRAMs and clock trunks of the final top for the README (committed with this rule)
lepidolite_ec-floorplan-picture:
	mkdir -p build/lepidolite_ec/pictures
	echo "read_db $(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb; write_def build/lepidolite_ec/pictures/top.def" | openroad -no_splash -exit >/dev/null
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FLOW_HOME)/platforms/asap7 build/lepidolite_ec/pictures/top.def \
		runs/pictures/lepidolite_ec_floorplan.png 900 build/ec_line/views/ec_line.lef

lepidolite_ec-picture:
	mkdir -p build/lepidolite_ec/pictures
	echo "read_db $(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb; write_def build/lepidolite_ec/pictures/top.def" | openroad -no_splash -exit >/dev/null
	PICTURE_LAYERS=M1,M4,M5,M6 $(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 \
		build/lepidolite_ec/pictures/top.def runs/pictures/lepidolite_ec_$(TOP_PICTURE_SOURCE).png 700 build/ec_line/views/ec_line.lef

# ECO on the routed top
# Each mode is measured at the slow and fast corners, one session each, on the base variant's final database. The
# hold misses at the top come from clock arrival differences between the top's trees and the partitions' lanes, so
# they grow with the slow corner's delays as well. The ECO delays each endpoint below 2 ps with a chain of buffers,
# one for each 8 ps of the miss, routes the whole top again from its global routes (ECO_REROUTE_ALL) and writes
# the eco variant.
# The partitions' own input pins are left alone in FUNC_106 only. Their misses there come from the line ports'
# budgets, which count from the ideal CLK_LO because the top holds no CLK_LO register, so a delay chain would not
# mend them. In FUNC_212 their misses are real (183 pins at FF, run lepidolite_ec-route-4) and get chains like any
# other endpoint where setup allows. The line_sample_valid pins cannot take one: they miss hold at FF by up to
# 29.7 ps and setup at SS by up to 9.4 ps, so the window from the port's budget to the partition's pin is short.
# SCAN_SHIFT and the SI pins get chains like the functional modes. Sign-off checks hold at every D pin in shift, as
# the scan flops' Liberty has an unconditional D hold arc beside the SI ones: the host's flops missed by up to
# 75.1 ps at FF there, behind the HCLK scan leg's delay chain, which is matched to the CLK_HI tree at SS and falls
# short at FF (run lepidolite_ec-route-5). Chains on the SI pins stopped the route of the touched nets alone twice
# with DRT-1231 (run lepidolite_ec-route-4); the whole top is now routed again from its global routes. A chain on a
# D pin is still held to the functional setup at SS by the rules below.
# Each chain leaves at least 40 ps of setup at the corner that listed the miss, at 8 ps a buffer there, and is
# also held to the slow corner's setup slack, at 20 ps a buffer there. A flat 60 ps left three line_sample_valid
# pins and five SRAM address pins unmended in run lepidolite_ec-route-4's first ECO attempt. Run lepidolite_ec-eco-1
# checked setup only at the corner that listed the miss, and its chains before SRAM address pins cost 200 ps at SS.
# Each slow net gets a strong buffer: at the centre of its farther loads, or halfway to a single load. The clock
# nets that FUNC_212 lists at TT get a larger driver. Before those edits the ECO pads each partition's CLK_LO pin to
# its CLK_HI pin (flow/lepidolite_ec/lane_pad.tcl, 22 ps a BUFx4 at SS) and sizes up the weak buffers and inverters
# of the paths within 25 ps of setup at SS, those whose slew at the path's next pin passes 80 ps. Hold is measured
# within 10 ps and chained below 6 ps: with 5 ps and 2 ps the whole reroute left 18 endpoints missing by up to 3.0 ps
# at FF (run lepidolite_ec-eco-3). A listed clock net whose farthest load lies over 60 um from its driver also gets
# a second driver for the loads round its farthest one: one such leaf kept 72.4 ps at TT behind a BUFx8 (run
# lepidolite_ec-eco-4), and a window leaf with two registers 63 and 66 um away, below the 70 um that run
# lepidolite_ec-eco-7 used, kept 61.2 ps at TT on those two behind a BUFx8. A leaf whose remaining loads still
# reach beyond 60 um gets another, up to three drivers.
# After the sizing, the LVT and RVT logic of the setup paths within 20 ps at SS becomes SLVT where its hold at SS
# keeps 30 ps: the phasor path missed by 10.0 ps after sizing (run lepidolite_ec-eco-4). A lockup latch whose clock
# arrives later than 575 ps at SS on either edge hangs on the net ahead of its leaf buffer
# (flow/lepidolite_ec/lockup_lift.tcl): the host's latch reached 590.2 ps on its falling edge in run
# lepidolite_ec-eco-5.
TOP_ECO_RESULTS := build/lepidolite_ec/results/asap7/lepidolite_ec/eco
TOP_ECO_LIBS := build/lepidolite_ec/eco_libs
TOP_ECO_VIEW_SS_FUNC_212 := ec_line_SS.lib
TOP_ECO_VIEW_SS_FUNC_106 := ec_line_FUNC_106_SS.lib
TOP_ECO_VIEW_SS_SCAN_SHIFT := ec_line_SS.lib
TOP_ECO_VIEW_FF_FUNC_212 := ec_line_FF.lib
TOP_ECO_VIEW_FF_FUNC_106 := ec_line_FUNC_106_FF.lib
TOP_ECO_VIEW_FF_SCAN_SHIFT := ec_line_FF.lib
TOP_ECO_CORES ?= 12
TOP_ECO_SETTINGS := FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) ECO_REROUTE_ALL=1 ECO_START=$(CURDIR)/$(TOP_RESULTS)/6_final \
	ECO_OUT=$(CURDIR)/$(TOP_ECO_RESULTS)/measure ECO_HOLD_MARGIN_PS=10 ECO_HOLD_FIX_PS=6 ECO_HOLD_STEP_PS=8 \
	ECO_SETUP_KEEP_PS=40 ECO_MAX_SLEW_PS=300 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SPLIT_BUFFER=BUFx12f_ASAP7_75t_SL ECO_HOLD_SKIP_MODE_MASTERS='FUNC_106 ec_line' ECO_HOLD_STEP_SLOW_PS=20 \
	ECO_EXTRA_SCRIPT='$(CURDIR)/flow/lepidolite_ec/lane_pad.tcl $(CURDIR)/flow/lepidolite_ec/lockup_lift.tcl' ECO_LANE_PAD_STEP_PS=22 \
	ECO_LOCKUP_LATEST_PS=575 ECO_SETUP_SIZE_PS=25 ECO_SETUP_SLEW_PS=80 \
	ECO_CLOCK_CLONE_UM=60 ECO_CLOCK_CLONE_ROUNDS=3 ECO_CLOCK_CLONE_SLEW_PS=80 ECO_SETUP_VT_PS=20 ECO_SETUP_VT_HOLD_PS=30
TOP_ECO_VIEW_TT_FUNC_212 := ec_line_TT.lib
TOP_ECO_CORNER_LIBS_SS := SLOW_LIB_FILES
TOP_ECO_CORNER_LIBS_FF := FAST_LIB_FILES
TOP_ECO_CORNER_LIBS_TT := TOP_TYPICAL_LIB_FILES
# FUNC_212 at TT lists the clock nets whose pins see more than 50 ps, 10 ps inside sign-off's 60 ps at TT: with 55 ps,
# two pins of a window leaf that the measurement had passed reached 61.1 ps after the whole top was routed again (run
# lepidolite_ec-eco-5)
TOP_ECO_CLOCK_SLEW_PS := 50
TOP_ECO_MEASURED := $(foreach mode,FUNC_212 FUNC_106 SCAN_SHIFT,$(foreach corner,SS FF,$(TOP_ECO_RESULTS)/measure/slew_$(mode)_$(corner).txt)) \
	$(TOP_ECO_RESULTS)/measure/slew_FUNC_212_TT.txt

# Sequential views without the clock gates' 'when' condition, as for the partition's ECO
$(TOP_ECO_LIBS)/done: $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LIBS)
	mkdir -p $(TOP_ECO_RESULTS)/measure $(TOP_ECO_LIBS)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
	  sed 's/when : "(ENA) + (!ENA \* SE)";//' $$lib > $(TOP_ECO_LIBS)/$$(basename $$lib); \
	done
	touch $@

# One session for each mode and corner, with the partition's view of that mode and corner, on four threads (three run side by side)
# top_measure: $(1) the stage's settings, $(2) the measurement's stem, mode_corner, $(3) the clock pin slew to list at TT
# (TOP_ECO_CLOCK_SLEW_PS when empty)
define top_measure
	$(eval corner := $(lastword $(subst _, ,$(2))))
	$(eval mode := $(patsubst %_$(corner),%,$(2)))
	$(call top_orfs,run $(1) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_measure.tcl \
		RUN_LOG_NAME_STEM=6_eco_measure_$(2) NUM_CORES=4 ECO_MODE=$(mode) ECO_CORNER=$(corner) \
		ECO_SDC=$(CURDIR)/constraints/lepidolite_ec/$(mode).sdc $(if $(filter TT,$(corner)),ECO_CLOCK_SLEW_PS=$(or $(3),$(TOP_ECO_CLOCK_SLEW_PS))) \
		ECO_LIB_FILES='$$(foreach lib,$$($(TOP_ECO_CORNER_LIBS_$(corner))),$$(if $$(findstring _SEQ_,$$(lib)),$(CURDIR)/$(TOP_ECO_LIBS)/$$(notdir $$(lib)),$$(if $$(findstring /ec_line_,$$(lib)),$$(dir $$(lib))$(TOP_ECO_VIEW_$(corner)_$(mode)),$$(lib))))')
endef

$(TOP_ECO_RESULTS)/measure/slew_%.txt: $(TOP_ECO_LIBS)/done
	$(call top_measure,$(TOP_ECO_SETTINGS),$*)
	test -f $@

.PHONY: lepidolite_ec-eco
lepidolite_ec-eco: $(TOP_ECO_MEASURED)
	$(call top_orfs,run $(TOP_ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call top_orfs,FLOW_VARIANT=eco do-6_report do-gds)
	test -f $(TOP_ECO_RESULTS)/6_final.gds

# Trim rounds on the ECO's database
# The ECO measures the routed top and then routes the whole top again, so endpoints that passed its measurement by a
# few ps move and miss: -0.8 ps at FF on 5 endpoints after run lepidolite_ec-eco-4, -0.2 ps on 3 after run
# lepidolite_ec-eco-5, which had passed its measurement by 6.0 to 7.5 ps, and -1.1 ps on 5 after run
# lepidolite_ec-eco-7 (review row F2). A trim round measures hold on its start database at SS and FF in every mode,
# chains each endpoint below 3 ps and routes only the nets that its buffers touched. On run lepidolite_ec-eco-7 it
# chained 28 endpoints, and the router took seven passes over the whole die (683 violations after the first, 0 after
# the last), about 80 minutes on 8 threads with the database's reading and writing.
# The first round (variant trim_1) also mends clock leaves. A stronger or second driver moves its registers' clock
# after the round's own hold measurement, so the second round (variant trim, which sign-off, the checks and the
# hand-off read) measures the first round's database and chains hold alone. On run lepidolite_ec-trim-3 the window
# leaf's six far registers took their clock 19.1 ps earlier at FF from their new driver, with a sharper edge that
# shortens their clock-to-output by 7.4 ps, and the scan path from host_word_far[12] to window_delta_half[32] went
# from +12.0 to -14.6 ps of hold at FF. Where the second round finds nothing below 3 ps, the first round's layout is taken as it is.
TOP_TRIM_1_RESULTS := build/lepidolite_ec/results/asap7/lepidolite_ec/trim_1
TOP_TRIM_RESULTS := build/lepidolite_ec/results/asap7/lepidolite_ec/trim
# The top's final variant: the trim round's, else the ECO's, else the routed top before them
TOP_FINAL_VARIANT := $(firstword $(foreach variant,trim eco,$(if $(wildcard build/lepidolite_ec/results/asap7/lepidolite_ec/$(variant)/6_final.odb),$(variant))) base)
TOP_TRIM_HOLD_SETTINGS := NUM_CORES=$(TOP_ECO_CORES) ECO_HOLD_MARGIN_PS=5 ECO_HOLD_FIX_PS=3 ECO_HOLD_STEP_PS=8 \
	ECO_SETUP_KEEP_PS=40 ECO_MAX_SLEW_PS=300 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SPLIT_BUFFER=BUFx12f_ASAP7_75t_SL \
	ECO_SPLIT_NETS=0 ECO_HOLD_SKIP_MODE_MASTERS='FUNC_106 ec_line' ECO_HOLD_STEP_SLOW_PS=20
TOP_TRIM_1_SETTINGS := FLOW_VARIANT=trim_1 ECO_START=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final \
	ECO_OUT=$(CURDIR)/$(TOP_TRIM_1_RESULTS)/measure $(TOP_TRIM_HOLD_SETTINGS) \
	ECO_CLOCK_CLONE_UM=60 ECO_CLOCK_CLONE_ROUNDS=3 ECO_CLOCK_CLONE_SLEW_PS=80
TOP_TRIM_SETTINGS := FLOW_VARIANT=trim ECO_START=$(CURDIR)/$(TOP_TRIM_1_RESULTS)/6_final \
	ECO_OUT=$(CURDIR)/$(TOP_TRIM_RESULTS)/measure $(TOP_TRIM_HOLD_SETTINGS)
# Clock pins are measured at TT in the first round: the ECO's whole reroute can leave a leaf over sign-off's 60 ps
# (86.9 ps on six pins of one window leaf after run lepidolite_ec-eco-9). The round lists only leaves near that
# limit, since at 50 ps it would have taken four more leaves of 50.3 to 56.1 ps from BUFx8 to BUFx16f on that run.
TOP_TRIM_CLOCK_SLEW_PS := 58
TOP_TRIM_1_MEASURED := $(foreach mode,FUNC_212 FUNC_106 SCAN_SHIFT,$(foreach corner,SS FF,$(TOP_TRIM_1_RESULTS)/measure/slew_$(mode)_$(corner).txt)) \
	$(TOP_TRIM_1_RESULTS)/measure/slew_FUNC_212_TT.txt
TOP_TRIM_MEASURED := $(foreach mode,FUNC_212 FUNC_106 SCAN_SHIFT,$(foreach corner,SS FF,$(TOP_TRIM_RESULTS)/measure/slew_$(mode)_$(corner).txt))

$(TOP_TRIM_1_RESULTS)/start: $(TOP_ECO_RESULTS)/6_final.gds
	rm -rf $(TOP_TRIM_1_RESULTS) $(TOP_TRIM_RESULTS)
	mkdir -p $(TOP_TRIM_1_RESULTS)/measure
	touch $@

$(TOP_TRIM_1_RESULTS)/measure/slew_%.txt: $(TOP_TRIM_1_RESULTS)/start
	$(call top_measure,$(TOP_TRIM_1_SETTINGS),$*,$(TOP_TRIM_CLOCK_SLEW_PS))
	test -f $@

# The route of the touched nets alone can stop with DRT-1231 on a pin of a net that the round did not touch (on run
# lepidolite_ec-eco-7's database, a scan enable pin 80 um from the nearest new buffer), so the round runs again with
# that pin's net routed too. The list stays with the round's start database, since a new one empties the round's folder.
TOP_TRIM_1_LOG := build/lepidolite_ec/logs/asap7/lepidolite_ec/trim_1/6_trim.log
TOP_TRIM_1_RUN = $(call top_orfs,run $(TOP_TRIM_1_SETTINGS) ECO_REROUTE_PINS_FILE=$(CURDIR)/$(TOP_TRIM_1_RESULTS)/reroute_pins.txt \
	RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_trim)
$(TOP_TRIM_1_RESULTS)/6_final.odb: $(TOP_TRIM_1_MEASURED)
	$(call eco_attempts,TOP_TRIM_1_RUN,$(TOP_TRIM_1_LOG),$(TOP_TRIM_1_RESULTS)/reroute_pins.txt,trim_1)
	test -f $(TOP_TRIM_1_RESULTS)/6_1_fill.odb
	$(call top_orfs,FLOW_VARIANT=trim_1 do-6_report)
	test -f $@

$(TOP_TRIM_RESULTS)/start: $(TOP_TRIM_1_RESULTS)/6_final.odb
	rm -rf $(TOP_TRIM_RESULTS)
	mkdir -p $(TOP_TRIM_RESULTS)/measure
	touch $@

$(TOP_TRIM_RESULTS)/measure/slew_%.txt: $(TOP_TRIM_RESULTS)/start
	$(call top_measure,$(TOP_TRIM_SETTINGS),$*)
	test -f $@

# Second round, or the first round's layout where nothing lies below the fix level
TOP_TRIM_LOG := build/lepidolite_ec/logs/asap7/lepidolite_ec/trim/6_trim.log
TOP_TRIM_RUN = $(call top_orfs,run $(TOP_TRIM_SETTINGS) ECO_REROUTE_PINS_FILE=$(CURDIR)/$(TOP_TRIM_RESULTS)/reroute_pins.txt \
	RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_trim)
.PHONY: lepidolite_ec-trim
lepidolite_ec-trim: $(TOP_TRIM_MEASURED)
	if cat $(TOP_TRIM_RESULTS)/measure/hold_*.txt | awk 'NF == 3 && $$2 < 3 { found = 1 } END { exit !found }'; then \
	  $(call eco_attempts,TOP_TRIM_RUN,$(TOP_TRIM_LOG),$(TOP_TRIM_RESULTS)/reroute_pins.txt,trim); \
	else \
	  echo "trim: nothing below 3 ps on the first round's layout, which is taken as it is"; \
	  cp $(TOP_TRIM_1_RESULTS)/6_1_fill.odb $(TOP_TRIM_1_RESULTS)/6_1_fill.sdc $(TOP_TRIM_RESULTS)/; \
	fi
	test -f $(TOP_TRIM_RESULTS)/6_1_fill.odb
	$(call top_orfs,FLOW_VARIANT=trim do-6_report do-gds)
	test -f $(TOP_TRIM_RESULTS)/6_final.gds

# Supply pins of the trunk buffers on an ECO database made before the ECO tied them
# Run lepidolite_ec-eco-1 left them open, which stopped the IR analysis. This writes the eco_tie variant, the same
# layout with those pins on their nets, and finishes it as usual.
TOP_TIE_RESULTS := build/lepidolite_ec/results/asap7/lepidolite_ec/eco_tie
.PHONY: lepidolite_ec-tie
lepidolite_ec-tie: $(TOP_ECO_RESULTS)/6_1_fill.odb
	rm -rf $(TOP_TIE_RESULTS)
	mkdir -p $(TOP_TIE_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_TIE_RESULTS)/
	echo "read_db $(TOP_ECO_RESULTS)/6_1_fill.odb; source flow/lib/tie_supplies.tcl; tie_supplies; \
		write_db $(TOP_TIE_RESULTS)/6_1_fill.odb" | openroad -no_splash -exit
	test -f $(TOP_TIE_RESULTS)/6_1_fill.odb
	$(call top_orfs,FLOW_VARIANT=eco_tie do-6_report do-gds)
	test -f $(TOP_TIE_RESULTS)/6_final.gds
