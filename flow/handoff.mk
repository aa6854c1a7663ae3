# Hand-off views for chip integration

.PHONY: handoff handoff-ec_line handoff-lepidolite_ec handoff-read handoff-read-bad check-liberty check-liberty-ec_line \
	check-liberty-lepidolite_ec check-liberty-bad check-pin-order-bad handoff-bad

HANDOFF := build/handoff
HANDOFF_MODES := FUNC_212 FUNC_106 SCAN_SHIFT
HANDOFF_CORNERS := SS TT FF
HANDOFF_RAMS := $(foreach ram,fakeram7_2048x39 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# The final databases are the ECOs' where they exist, as sign-off reads them
HANDOFF_VARIANT_ec_line = $(EC_LINE_VARIANT)
HANDOFF_VARIANT_lepidolite_ec = $(TOP_FINAL_VARIANT)
handoff_results = build/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))

# Each partition view of the top is the hand-off's own of the same mode and corner
HANDOFF_MACROS_ec_line :=
HANDOFF_MACROS_lepidolite_ec = $(HANDOFF_RAMS) $(CURDIR)/$(HANDOFF)/ec_line/ec_line_$(1)_$(2).lib

# Write one level's constraints of a mode, resolved against the database, and its views of that mode at every
# corner, with the abstract in the FUNC_212 session at SS
define handoff_mode
	$(call view,$(1),$(HANDOFF_VARIANT_$(1)),6_final,$(2),SS,constraints/$(1)/$(2).sdc,$(HANDOFF)/$(1),$(1)_$(2),$(call HANDOFF_MACROS_$(1),$(2),SS),,sdc)
	$(foreach corner,$(HANDOFF_CORNERS),$(call view,$(1),$(HANDOFF_VARIANT_$(1)),6_final,$(2),$(corner),constraints/$(1)/$(2).sdc,$(HANDOFF)/$(1),$(1)_$(2)_$(corner),$(call HANDOFF_MACROS_$(1),$(2),$(corner)),$(if $(filter FUNC_212:SS,$(2):$(corner)),VIEW_LEF=$(CURDIR)/$(HANDOFF)/$(1)/$(1).lef)))
endef

# Copy the layout, netlist and parasitics, and list the pins
# The extraction rules hold one process corner, so one SPEF serves SS, TT and FF, named for each.
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$(1),$(mode)))
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	for corner in $(HANDOFF_CORNERS); do ln -s $(1).spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; done
	python3 scripts/pin_order.py $(call handoff_results,$(1))/6_final.def $(HANDOFF)/$(1)/$(1)_pins.csv
	echo "$(1) from $(call handoff_results,$(1)), commit $$(git rev-parse --short HEAD)" > $(HANDOFF)/$(1)/SOURCE
endef

handoff: handoff-ec_line handoff-lepidolite_ec
	$(MAKE) --no-print-directory handoff-read check-liberty handoff-bad

handoff-ec_line: $(VIEW_PLAIN_LIBS)/done
	$(call handoff_level,ec_line)

# The top's views read the partition's hand-off views, so the partition goes first
handoff-lepidolite_ec: handoff-ec_line $(VIEW_PLAIN_LIBS)/done
	$(call handoff_level,lepidolite_ec)

# Read each level's abstract and timing models back into OpenROAD
handoff-read:
	VIEWS_LEVEL=ec_line VIEWS_DIR=$(HANDOFF)/ec_line openroad -no_splash -no_init -threads 1 -exit scripts/read_views.tcl
	VIEWS_LEVEL=lepidolite_ec VIEWS_DIR=$(HANDOFF)/lepidolite_ec openroad -no_splash -no_init -threads 1 -exit scripts/read_views.tcl

handoff-read-bad:
	@mkdir -p $(CHECKS_DIR)/views_bad
	@echo "read_views: bad case, a partition model whose line_clk_lo is renamed"
	cp $(HANDOFF)/ec_line/ec_line.lef $(HANDOFF)/ec_line/ec_line_*_*.lib $(CHECKS_DIR)/views_bad/
	sed -i 's/pin("line_clk_lo")/pin("line_clk_low")/' $(CHECKS_DIR)/views_bad/ec_line_FUNC_106_TT.lib
	! VIEWS_LEVEL=ec_line VIEWS_DIR=$(CHECKS_DIR)/views_bad openroad -no_splash -no_init -threads 1 -exit scripts/read_views.tcl \
		> $(CHECKS_DIR)/views_bad.log 2>&1
	grep "^read_views: FAIL ec_line_FUNC_106_TT has no pin line_clk_lo" $(CHECKS_DIR)/views_bad.log

# Timing models against flat timing of the hand-off netlists and parasitics, at the slow and fast corners
# Each model arc at a line or AHB-Lite port must match the flat figure within the hold uncertainty of every clock,
# 8 ps, since a larger error could hide a hold miss at the chip. Outputs are read at the SDC's 4 fF load.
LIBERTY_MODES := FUNC_212 FUNC_106 SCAN_SHIFT
LIBERTY_CORNERS := SS FF
LIBERTY_TOLERANCE_PS := 8
LIBERTY_LOAD_FF := 4
LIBERTY_PORTS_ec_line := line*
LIBERTY_PORTS_lepidolite_ec := line* HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY HREADYOUT HRESP HRDATA*
LIBERTY_FLAT_ec_line := -top ec_line -level $(HANDOFF)/ec_line/ec_line.v,$(HANDOFF)/ec_line/ec_line.spef
LIBERTY_FLAT_lepidolite_ec := -top lepidolite_ec -level $(HANDOFF)/lepidolite_ec/lepidolite_ec.v,$(HANDOFF)/lepidolite_ec/lepidolite_ec.spef \
	-block ec_line=$(HANDOFF)/ec_line/ec_line.v,$(HANDOFF)/ec_line/ec_line.spef -copies 8

define compare_liberty
	python3 scripts/compare_liberty.py --level $(1) --liberty-dir $(2) --flat-dir $(CHECKS_DIR)/liberty_$(1) \
		--modes $(3) --corners $(4) --ports $(foreach port,$(LIBERTY_PORTS_$(1)),'$(port)') --load-ff $(LIBERTY_LOAD_FF) \
		--tolerance-ps $(LIBERTY_TOLERANCE_PS) --out $(5)
endef

check-liberty: check-liberty-ec_line check-liberty-lepidolite_ec

check-liberty-ec_line check-liberty-lepidolite_ec: check-liberty-%:
	tclsh scripts/flat_timing.tcl $(LIBERTY_FLAT_$*) -modes "$(LIBERTY_MODES)" -corners "$(LIBERTY_CORNERS)" -jobs 1 \
		-arcs "$(LIBERTY_PORTS_$*)" -out $(CHECKS_DIR)/liberty_$*
	$(call compare_liberty,$*,$(HANDOFF)/$*,$(LIBERTY_MODES),$(LIBERTY_CORNERS),$(CHECKS_DIR)/liberty_$*/differences.txt)

check-liberty-bad:
	@mkdir -p $(CHECKS_DIR)/liberty_bad
	@echo "compare_liberty: bad case tests/cases/liberty_bad, one setup arc of the partition 50 ps late"
	python3 tests/cases/liberty_bad/shift_arc.py $(HANDOFF)/ec_line/ec_line_FUNC_212_SS.lib 'line_tx_ref[3]' setup_rising 50 \
		$(CHECKS_DIR)/liberty_bad/ec_line_FUNC_212_SS.lib
	! $(call compare_liberty,ec_line,$(CHECKS_DIR)/liberty_bad,FUNC_212,SS,$(CHECKS_DIR)/liberty_bad/differences.txt) \
		> $(CHECKS_DIR)/liberty_bad.log 2>&1
	grep "^compare_liberty: FAIL FUNC_212 SS: setup of line_tx_ref\[3\] (rise data, CLK_HI rise) differs by +50.0 ps" \
		$(CHECKS_DIR)/liberty_bad.log

check-pin-order-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "pin_order: bad case tests/cases/pin_order_bad, two line pins of the partition swapped"
	python3 tests/cases/pin_order_bad/swap_pins.py $(call handoff_results,ec_line)/6_final.def line_tx_ref[3] line_rx_sample[3] \
		$(CHECKS_DIR)/pin_order_bad.def
	! python3 scripts/pin_order.py $(CHECKS_DIR)/pin_order_bad.def $(CHECKS_DIR)/pin_order_bad.csv > $(CHECKS_DIR)/pin_order_bad.log 2>&1
	grep "^pin_order: FAIL line pins of the partition out of the PHY's order" $(CHECKS_DIR)/pin_order_bad.log

handoff-bad: handoff-read-bad check-liberty-bad check-pin-order-bad
