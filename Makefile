# Lepidolite-EC build

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF ?= signoff
LEVELS := ec_line lepidolite_ec

.PHONY: all ci lock bench mutants mutants-ec_line mutants-lepidolite_ec coverage coverage-ec_line coverage-lepidolite_ec model-test early floorplan-check signoff clean picture
all: ci

-include flow/ec_line.mk
-include flow/lepidolite_ec.mk
-include flow/checks.mk
-include flow/handoff.mk

# CI: specification lock, model, RTL bench, then mutants and coverage of both levels beside the flow to global
# placement, the early checks and the floorplan targets
ci: lock model-test bench
	$(MAKE) -j 5 mutants-ec_line mutants-lepidolite_ec coverage-ec_line coverage-lepidolite_ec floorplan-check

lock:
	$(SIGNOFF) lock

model-test:
	python3 -m pytest -q tests/model

bench:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants: mutants-ec_line mutants-lepidolite_ec

# Line, branch and toggle coverage of the bench since RTL freeze
coverage: coverage-ec_line coverage-lepidolite_ec

coverage-ec_line coverage-lepidolite_ec: coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j 2 --out build/signoff/$*.coverage

mutants-ec_line:
	$(SIGNOFF) run signoff/ec_line.toml --only mutants -j 4 --out build/signoff/ec_line.mutants

mutants-lepidolite_ec:
	$(SIGNOFF) run signoff/lepidolite_ec.toml --only mutants -j 8 --out build/signoff/lepidolite_ec.mutants

clean:
	rm -rf build/*

# Both levels to GDS, the top's stages beside the partition's
.PHONY: build-levels
build-levels:
	flow/build.sh

# Whole build, sign-off of both levels, the project's checks and the hand-off views, which takes hours.
# flow/signoff.sh runs every step even after a failed one and lists them in build/release/summary.txt.
# make signoff SIGNOFF_ARGS=--release signs both levels off with the release bars.
signoff:
	flow/signoff.sh

# Layout picture of the placed partition for the README (runs/pictures is generated, committed with this rule)
picture: build/ec_line/results/asap7/ec_line/base/3_place.odb
	mkdir -p build/pictures
	echo "read_db $<; write_def build/pictures/ec_line_place.def" | openroad -no_splash -exit >/dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME)/platforms/asap7 build/pictures/ec_line_place.def runs/pictures/ec_line_place.png 700

# Early constraint and tap checks: the partition on its global placement, the top on its synthesized netlist
LINE_RESULTS := build/ec_line/results/asap7/ec_line/base
TOP_SYNTH := build/lepidolite_ec/results/asap7/lepidolite_ec/base/1_2_yosys.v
early: ec_line-gpl
	$(MAKE) ec_line-views EC_LINE_VIEW_SOURCE=3_3_place_gp
	$(SIGNOFF) run signoff/ec_line.toml --early $(LINE_RESULTS)/3_3_place_gp.odb -j 4 --out build/signoff/ec_line.early
	$(MAKE) lepidolite_ec-synth
	$(SIGNOFF) run signoff/lepidolite_ec.toml --early $(TOP_SYNTH) -j 4 --out build/signoff/lepidolite_ec.early

# Floorplan and scan targets on the top's floorplan; the placed top is held to all of them by lepidolite_ec-check
TOP_FLOORPLAN := build/lepidolite_ec/results/asap7/lepidolite_ec/base/2_floorplan.odb
floorplan-check: early
	$(MAKE) lepidolite_ec-floorplan
	python3 scripts/check_floorplan.py $(TOP_FLOORPLAN) --stage floorplan
	@echo "check_floorplan: bad case tests/cases/floorplan_bad"
	! python3 scripts/check_floorplan.py $(TOP_FLOORPLAN) --stage floorplan --settings tests/cases/floorplan_bad/config.mk \
		> build/floorplan_bad.log 2>&1
	grep "^FAIL routing layers" build/floorplan_bad.log

# Profile-switch runs of the latest whole sign-off runs of both levels, for the run records (committed with this rule)
.PHONY: switch-record switch-record-bad
SWITCH_LINE ?= build/signoff/ec_line
SWITCH_TOP ?= build/signoff/lepidolite_ec
switch-record:
	$(if $(RUN),,$(error RUN must name the run whose sign-off output the record comes from))
	python3 scripts/switch_record.py --run '$(RUN)' ec_line=$(SWITCH_LINE) lepidolite_ec=$(SWITCH_TOP) > runs/profile-switch.rst

switch-record-bad:
	@mkdir -p build/checks/switch_bad/bench
	@echo "switch_record: bad case, a switch run's log that ends without its verdict"
	cp -r build/signoff/ec_line/gatesim build/checks/switch_bad/
	grep -v "^BENCH " build/signoff/ec_line/bench/run.test=switch_host_first.log \
		> build/checks/switch_bad/bench/run.test=switch_host_first.log
	cp build/signoff/ec_line/bench/run.test=switch_phy_first.log build/checks/switch_bad/bench/
	! python3 scripts/switch_record.py --run bad ec_line=build/checks/switch_bad > /dev/null 2> build/checks/switch_bad.log
	grep "^switch_record: FAIL .*run.test=switch_host_first.log: verdict missing" build/checks/switch_bad.log

# Facts of a whole make signoff run for its record (runs/RUN-summary.rst is generated, committed with this rule)
.PHONY: release-record release-record-bad
RELEASE_BUILD ?= build
release-record:
	$(if $(RUN),,$(error RUN must name the whole run))
	python3 scripts/release_record.py --run '$(RUN)' $(RELEASE_BUILD) > runs/$(RUN)-summary.rst

release-record-bad:
	@mkdir -p build/checks/release_bad/release
	@echo "release_record: bad case, a build folder whose summary has no commit line"
	echo "build: pass, 1 s" > build/checks/release_bad/release/summary.txt
	! python3 scripts/release_record.py --run bad build/checks/release_bad > /dev/null 2> build/checks/release_bad.log
	grep "^release_record: FAIL summary.txt has no commit or start line" build/checks/release_bad.log

# Top cells and area per unit for the specification, from the latest top synthesis
.PHONY: unit-table
unit-table:
	$(if $(RUN),,$(error RUN must name the run whose synthesis the table comes from))
	python3 scripts/unit_cells.py build/lepidolite_ec/reports/asap7/lepidolite_ec/base/synth_stat.txt --run $(RUN) > doc/top_units.rst
