# Particle-flow linker board

BUILD   ?= build
TOP     ?= pf_top
SEED    ?= 1
PYTHON  ?= python3
SEEDS   ?= 1 2 3 4

RTL_FILES := $(shell sed -e 's/\#.*//' flow/rtl_files.f)
SIM_PRIM  := $(wildcard sim/prim/*.sv sim/prim/*.v)
LPF_FILES := flow/lpf/pins.lpf flow/lpf/clocks.lpf
STAGE     := $(PYTHON) flow/stage.py

NEXTPNR_FLAGS := --85k --package CABGA554 --speed 7

.PHONY: all ci lint test test-model test-units test-top synth tmrcheck pack pnr bit \
        release model cases clean

all: ci

# CI set: lint, model tests, unit and short top-level benches, synthesis, count, pack,
# area and protected-bit caps, planted bugs
ci: lint test-model test-units test-top synth tmrcheck pack budget mutants

# Unused outputs of the triplicated cell, unused package constants, the
# primitive models' timescales and the synchronous use of the released resets
# are waived for the whole design
lint:
	verilator --lint-only -Wall --timing -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
	  -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET --top-module $(TOP) $(RTL_FILES) $(SIM_PRIM)
	yosys -q -p "read_slang flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv $(RTL_FILES) --top $(TOP)"
	$(PYTHON) flow/pins/make_pins.py --check

test-model:
	cd model && $(PYTHON) -m pytest -q tests
	$(PYTHON) -m pytest -q flow/tests

cases:
	cd model && $(PYTHON) -m pfmodel.cases --out ../tests/cases

test-units:
	bash sim/run_units.sh

test-top:
	bash sim/run_top.sh short

# Synthesis of the whole design
$(BUILD)/synth/$(TOP).json: $(RTL_FILES) flow/synth.tcl flow/trim_carry.py
	@mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $(BUILD)/synth/stamp --inputs $(RTL_FILES) flow/synth.tcl flow/trim_carry.py \
	  --outputs $@ -- yosys -c flow/synth.tcl -l $(BUILD)/synth/yosys.log

synth: $(BUILD)/synth/$(TOP).json

tmrcheck: synth
	$(PYTHON) flow/check_tmr.py $(BUILD)/synth/$(TOP).json --rtl $(BUILD)/synth/$(TOP)_rtl.json \
	  --log $(BUILD)/synth/yosys.log --top $(TOP)

# Pack for the device and print its utilisation; packing passes even when
# the design needs more cells than the device has, so the figures are shown
pack: synth
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $(BUILD)/synth/$(TOP).json \
	  $(foreach f,$(LPF_FILES),--lpf $(f)) --pack-only \
	  --log $(BUILD)/synth/pack.log > /dev/null
	grep -A40 'Device utilisation' $(BUILD)/synth/pack.log | grep -E '^Info:\s+\w+:\s+[0-9]+/' | grep -v ' 0/'

# Logic cells by unit against the area plan, the 68,000-cell cap and the 5,000-bit cap
.PHONY: budget
budget: pack
	$(PYTHON) flow/unit_cells.py $(BUILD)/synth/$(TOP).json --pack-log $(BUILD)/synth/pack.log --top $(TOP) \
	  --misses tests/known_misses.txt

# Planted bugs in copies of the RTL and constraints, each of which a check must catch
.PHONY: mutants
mutants:
	bash flow/mutants/run.sh

pnr: synth
	bash flow/pnr.sh $(SEED)

bit: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

model:
	command -v rumur > /dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -f murphi/model.mk model

# Release checks outside CI: four-state run, netlist smoke test, line coverage
.PHONY: fourstate netlist-smoke coverage

fourstate:
	FOURSTATE_BUILD=$(BUILD)/fourstate bash sim/fourstate/run_fourstate.sh

netlist-smoke: synth
	NETLIST_JSON=$(BUILD)/synth/$(TOP).json NETLIST_BUILD=$(BUILD)/netlist bash sim/netlist/run_netlist.sh

coverage:
	COVERAGE_BUILD=$(BUILD)/coverage bash sim/coverage/run_coverage.sh

# Full-size results outside CI
# The seeds run side by side and each records its own status; the judgement then
# needs the committed seed and one other to meet every clock, hold and crossing bound
release: ci fourstate netlist-smoke coverage
	for s in $(SEEDS); do bash flow/pnr.sh $$s > $(BUILD)/pnr_seed$$s.out 2>&1 & done; wait
	$(PYTHON) flow/pnr_summary.py --release --netlist $(BUILD)/synth/$(TOP).json \
	  $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
	ecppack --compress $(BUILD)/pnr/seed$(firstword $(SEEDS))/$(TOP).config \
	  $(BUILD)/pnr/seed$(firstword $(SEEDS))/$(TOP).bit
	bash sim/run_top.sh long
	$(MAKE) model

clean:
	rm -rf $(BUILD)/*
