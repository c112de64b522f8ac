# Receive packer build and test

SHELL       := /bin/bash
BUILD       := build
RTL         := rtl/common/rxp_pkg.sv $(filter-out rtl/common/rxp_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
PRIMS       := sim/prims/rxp_prims.sv
LPF         := constraints/rxp_top.lpf
FLOORPLAN   := flow/floorplan.py
DEVICE      := --85k --package CABGA381 --speed 8
SEED        := 1
SEEDS       := 1 2 3 4
STAGE       := python3 scripts/stage.py

export RTL_SOURCES := $(RTL)

.PHONY: ci lint docs unit test fourstate synth pack pins bugs flashcheck signoffcheck model rate full pnr flash ooc ooc-all netlist \
  seeds release clean

ci: lint docs unit test fourstate synth pack pins bugs flashcheck signoffcheck

# lint the RTL with the cell models as the library
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --timing flow/lint.vlt --top-module rxp_top $(PRIMS) $(RTL) \
	  2>&1 | tee $(BUILD)/lint.log; test $${PIPESTATUS[0]} -eq 0 && echo "lint: PASS" || { echo "lint: FAIL"; exit 1; }

# every document parses with no warning
docs:
	python3 scripts/check_docs.py

unit:
	python3 scripts/run_units.py --build $(BUILD)

test:
	python3 scripts/run_tests.py --list ci

# four-state run in Icarus: no unknown output after reset
fourstate:
	python3 scripts/run_fourstate.py --build $(BUILD)/fourstate

synth:
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl --outputs $(BUILD)/synth/rxp_top.json \
	  --log $(BUILD)/synth/yosys.log -- env SYNTH_OUT=$(BUILD)/synth yosys -c flow/synth.tcl
	@grep -A3 "Number of cells\|TRELLIS_COMB\|LUT4 \|DP16KD" $(BUILD)/synth/stat.txt | head -20 || true

pack: synth
	$(STAGE) pack --inputs $(BUILD)/synth/rxp_top.json $(LPF) --outputs $(BUILD)/pack/pack.log \
	  --log $(BUILD)/pack/pack.log -- nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/rxp_top.json \
	  --lpf $(LPF) --pack-only
	python3 scripts/check_timing.py --pack-only $(BUILD)/pack/pack.log

# pin and bank plan, and the committed pin table against a fresh one
pins: synth
	python3 scripts/check_pins.py $(LPF) $(BUILD)/synth/rxp_top.json --table doc/board_pins.rst

bugs: synth
	python3 scripts/plant_bugs.py --table tests/planted_bugs.json run

# the flash image check passes a good synthetic image and fails each bad one
flashcheck:
	python3 scripts/check_flash.py --self-test

# the timing and crossing checks pass a good synthetic report and fail each bad one
signoffcheck:
	python3 scripts/check_timing.py --self-test
	python3 scripts/check_crossings.py --self-test

model:
	$(MAKE) -C model model

# full-rate runs in Verilator, outside CI
RATE_JOBS := 10

rate:
	python3 scripts/run_rate.py --build $(BUILD)/rate --jobs $(RATE_JOBS)

# place and route on every seed side by side
pnr: synth
	@mkdir -p $(BUILD)/pnr
	status=0; pids=""; \
	for seed in $(SEEDS); do \
	  $(STAGE) pnr-$$seed --inputs $(BUILD)/synth/rxp_top.json $(LPF) $(FLOORPLAN) flow/dump_placement.py \
	    --outputs $(BUILD)/pnr/seed$$seed.config --log $(BUILD)/pnr/seed$$seed.log -- \
	    env PLACEMENT_OUT=$(BUILD)/pnr/seed$$seed.placement.tsv nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/rxp_top.json --lpf $(LPF) --seed $$seed \
	    --placer static --pre-place $(FLOORPLAN) --report $(BUILD)/pnr/seed$$seed.json --detailed-timing-report \
	    --post-route flow/dump_placement.py --textcfg $(BUILD)/pnr/seed$$seed.config & \
	  pids="$$pids $$seed:$$!"; \
	done; \
	for job in $$pids; do \
	  wait $${job#*:} || { echo "pnr: seed $${job%%:*} failed, nextpnr or its stage exited non-zero"; status=1; }; \
	done; \
	python3 scripts/pnr_summary.py --committed $(SEED) --markdown $(BUILD)/pnr/summary.md \
	  $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed).log) || status=1; \
	python3 scripts/check_crossings.py $(BUILD)/pnr/seed$(SEED).json --markdown $(BUILD)/pnr/crossings.md || status=1; \
	python3 scripts/placement_png.py $(BUILD)/pnr/seed$(SEED).placement.tsv $(BUILD)/pnr/placement.png || status=1; \
	exit $$status

# place one unit alone a third above its clocks, three seeds side by side
UNIT               := packer
UNITS              := ingress return packer admission completion egress control
OOC_SEEDS          := 1 2 3
OOC_TOP_ingress    := rxp_ingress_link
OOC_TOP_return     := rxp_return_link
OOC_TOP_packer     := rxp_packer
OOC_TOP_admission  := rxp_admission
OOC_TOP_completion := rxp_completion
OOC_TOP_egress     := rxp_egress
OOC_TOP_control    := rxp_control
OOC_FILES_ingress    := $(wildcard rtl/ingress/*.sv)
OOC_FILES_return     := rtl/ingress/rxp_lane_align.sv $(wildcard rtl/ret/*.sv)
OOC_FILES_packer     := $(wildcard rtl/packer/*.sv)
OOC_FILES_admission  := $(wildcard rtl/admit/*.sv)
OOC_FILES_completion := $(wildcard rtl/cpl/*.sv)
OOC_FILES_egress     := $(wildcard rtl/egress/*.sv)
OOC_FILES_control    := $(wildcard rtl/ctrl/*.sv)
OOC_CLOCKS_ingress    := clk_link=200 clk_pk=125
OOC_CLOCKS_return     := clk_link=200 clk_pk=125 clk_ctl=67 clk_eg=200
OOC_CLOCKS_packer     := clk=125
OOC_CLOCKS_admission  := clk=125
OOC_CLOCKS_completion := clk=125
OOC_CLOCKS_egress     := clk_eg=200 clk_pk=125 clk_ctl=67
OOC_CLOCKS_control    := clk_ctl=67 clk_pk=125 clk_in0=200 clk_in1=200 clk_ret=200 clk_eg=200
OOC_RAMS_egress    := 46:78
OOC_TIMEOUT        := 1500
OOC_JOBS           := 3
OOC                := $(BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(OOC_TOP_$(UNIT))" || { echo "ooc: unknown unit $(UNIT)"; exit 1; }
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_slang -D RXP_CELL_LIBRARY -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(filter rtl/common/%,$(RTL)) $(OOC_FILES_$(UNIT)) --top $(OOC_TOP_$(UNIT)); \
	  synth_ecp5 -top $(OOC_TOP_$(UNIT)) -nowidelut -json $(OOC)/$(UNIT).json; tee -o $(OOC)/stat.txt stat"
	printf '%s\n' $(OOC_SEEDS) | OOC_CLOCKS="$(OOC_CLOCKS_$(UNIT))" OOC_RAM_SITES="$(OOC_RAMS_$(UNIT))" \
	  xargs -P $(OOC_JOBS) -I{} timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(DEVICE) --out-of-context \
	    --json $(OOC)/$(UNIT).json --pre-pack flow/ooc_clocks.py \
	    $(if $(OOC_RAMS_$(UNIT)),--pre-place flow/ooc_rams.py) --placer static --seed {} --report $(OOC)/seed{}.json \
	    --detailed-timing-report --log $(OOC)/seed{}.log --quiet || true
	python3 scripts/ooc_summary.py --clocks "$(OOC_CLOCKS_$(UNIT))" --markdown $(OOC)/summary.md \
	  $(foreach seed,$(OOC_SEEDS),$(OOC)/seed$(seed).log)

# every unit alone, two units side by side, one table at the end
OOC_UNIT_JOBS := 2

ooc-all:
	@mkdir -p $(BUILD)/ooc
	status=0; \
	printf '%s\n' $(UNITS) | xargs -P $(OOC_UNIT_JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory ooc UNIT={} > $(BUILD)/ooc/{}.out 2>&1; echo "ooc-all: {} exit $$?"' \
	  | tee $(BUILD)/ooc/units.out; \
	for unit in $(UNITS); do \
	  grep -q "ooc-all: $$unit exit 0" $(BUILD)/ooc/units.out || { echo "ooc-all: $$unit FAILED"; status=1; }; \
	  echo "## $$unit"; cat $(BUILD)/ooc/$$unit/summary.md || echo "FAILED: $$unit wrote no summary"; \
	done | tee $(BUILD)/ooc/summary.md; \
	grep -q "FAILED" $(BUILD)/ooc/summary.md && status=1; \
	exit $$status

full: pnr flash
	python3 scripts/run_tests.py --list full --coverage --build $(BUILD)/coverage
	python3 scripts/coverage.py --build $(BUILD)/coverage --markdown $(BUILD)/coverage/coverage.md

# the full list on further simulation seeds, one after the other, outside CI
SIM_SEEDS := 2 3

seeds:
	@mkdir -p $(BUILD)/seeds
	status=0; for seed in $(SIM_SEEDS); do \
	  python3 scripts/run_tests.py --list full --seed $$seed --build $(BUILD)/seeds/seed$$seed \
	    --markdown $(BUILD)/seeds/seed$$seed.md || status=1; \
	  test -f $(BUILD)/seeds/seed$$seed.md || { echo "seeds: no table for seed $$seed"; status=1; }; \
	done; cat $(BUILD)/seeds/seed*.md > $(BUILD)/seeds/summary.md; exit $$status

# Golden and update images from the routed design of seed $(SEED), the update differing only in the
# image LUT, both read in quad mode at 38.8 MHz and carrying the commit as USERCODE
FLASH      := $(BUILD)/flash
PACK_FLAGS := --compress --spimode qspi --freq 38.8

flash: pnr
	@mkdir -p $(FLASH)
	$(STAGE) flash-identity --inputs $(RTL) flow/image_id.sh flow/image_id_tb.sv --outputs $(FLASH)/image_id/yosys.log \
	  --log $(FLASH)/image_id.log -- env BUILD=$(FLASH) sh flow/image_id.sh
	$(STAGE) flash-configs --inputs $(BUILD)/pnr/seed$(SEED).config $(BUILD)/pnr/seed$(SEED).placement.tsv \
	  $(BUILD)/synth/rxp_top.json scripts/flash_image.py --outputs $(FLASH)/golden.config $(FLASH)/update.config \
	  -- python3 scripts/flash_image.py configs --config $(BUILD)/pnr/seed$(SEED).config \
	  --placement $(BUILD)/pnr/seed$(SEED).placement.tsv --netlist $(BUILD)/synth/rxp_top.json \
	  --golden $(FLASH)/golden.config --update $(FLASH)/update.config
	usercode=$$(python3 scripts/flash_image.py usercode) && for image in golden update; do \
	  $(STAGE) flash-$$image --inputs $(FLASH)/$$image.config --outputs $(FLASH)/$$image.bit \
	    -- ecppack $(PACK_FLAGS) --usercode $$usercode $(FLASH)/$$image.config $(FLASH)/$$image.bit || exit 1; \
	done
	$(STAGE) flash-image --inputs $(FLASH)/golden.bit $(FLASH)/update.bit scripts/flash_image.py \
	  --outputs $(FLASH)/rxp_flash.bin $(FLASH)/layout.md -- python3 scripts/flash_image.py assemble \
	  --golden $(FLASH)/golden.bit --update $(FLASH)/update.bit --out $(FLASH)/rxp_flash.bin --layout $(FLASH)/layout.md
	python3 scripts/check_flash.py $(FLASH)/rxp_flash.bin --usercode $$(python3 scripts/flash_image.py usercode)

# smoke test on the synthesized netlist, outside CI
netlist: synth
	python3 scripts/netlist_smoke.py --json $(BUILD)/synth/rxp_top.json --build $(BUILD)/netlist

# every stage from a clean checkout with an empty build folder, one record in build/release
release:
	python3 scripts/release.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/*
