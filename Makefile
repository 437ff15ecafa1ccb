# ============================================================================
# Makefile : build, test and implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
BUILD        ?= build
TOP          := rnic_top
SEEDS        := 1 2 3 4
SEEDS_EXTRA  := 5 6 7 8
# wall-clock limit of one extra seed's place and route, in seconds
EXTRA_LIMIT  := 5400
SEED         ?= 1
DEVICE_FLAGS := --85k --package CABGA381 --speed 8
PNR_FLAGS    := --placer static --pre-place scripts/floorplan.py
export TMPDIR ?= /tmp

# A target whose recipe fails is removed, so the next run never takes it as made
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

FILE_LISTS := rtl/common/files.f rtl/hlink/files.f rtl/hlink/cpl_router.f \
              rtl/regbus/files.f rtl/desc/files.f rtl/port/files.f \
              rtl/xport/files.f rtl/mgmt/files.f rtl/mon/files.f rtl/top/files.f
RTL        := $(shell cat $(wildcard $(FILE_LISTS)) 2>/dev/null | sed -e 's/\#.*//' | grep -v '^\s*$$')
PORT_RTL   := $(shell sed -e 's/\#.*//' rtl/port/files.f)
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF        := constraints/$(TOP).lpf
SDC        := constraints/$(TOP).sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on dates alone.
# Each stamp is rewritten only when the hash of its inputs differs.
# The temporary file carries the shell's PID, because the release run starts
# several makes that check the same stamps at once.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.$$$$.new; \
	 if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(BUILD)/stamps/rtl.sha: $(RTL) $(FILE_LISTS) FORCE
	$(stamp)

$(BUILD)/stamps/synth.sha: $(BUILD)/stamps/rtl.sha scripts/synth.tcl FORCE
	$(stamp)

$(BUILD)/stamps/pnr.sha: $(BUILD)/synth/$(TOP).json $(LPF) $(SDC) scripts/floorplan.py FORCE
	$(stamp)

FORCE:

# A routed configuration is packed only with a passing verdict beside it
define signed_off
	@verdict=$$(tail -n 1 $(1)/timing.txt 2>/dev/null || true); \
	 if test "$$verdict" != "check_timing: pass"; then \
	     echo "$(2): $(1) has no passing timing sign-off (timing.txt: $${verdict:-none})" >&2; \
	     exit 1; fi
endef

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------

.PHONY: test lint unit pins port-paths rtl-smoke tb-short synth unit-sizes pack ci

# The steps run one after another, each with its time, so a slow CI run can be
# traced to its step.
TEST_STEPS := lint unit synth pins port-paths rtl-smoke tb-short pack planted

test:
	@for step in $(TEST_STEPS); do \
	     start=$$(date +%s); \
	     $(MAKE) --no-print-directory $$step; \
	     echo "test: $$step passed in $$(( $$(date +%s) - start )) s"; \
	 done

lint:
	$(PYTHON) scripts/lint.py --top $(TOP) $(RTL)

unit:
	$(PYTHON) -m pytest -q tests/unit model/selftest

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py --netlist $< $(LPF)

port-paths: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_port_paths.py $<

# The six unit benches build and run in folders of their own, so they run side by side
rtl-smoke:
	$(MAKE) -C tests/rtl -j6 --output-sync=target all

tb-short:
	$(MAKE) -C tests/tb short

# ----------------------------------------------------------------------------
# Synthesis and implementation
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	RTL="$(RTL)" TOP=$(TOP) OUT=$(@D) yosys -q -l $(@D)/yosys.log -c scripts/synth.tcl
	yosys -q -l $(@D)/rob.log -p "read_slang --top rob $(PORT_RTL); synth_ecp5 -top rob -nowidelut; stat"
	$(PYTHON) scripts/check_utilization.py $(@D)/stat.json --rob-log $(@D)/rob.log | tee $(@D)/utilization.txt

# Each unit synthesized alone, for the unit table of the specification
UNIT_MODULES := hlink regbus mgmt desc split rob pack xport counters link_monitor

unit-sizes: $(foreach m,$(UNIT_MODULES),$(BUILD)/units/$(m)/stat.json)
	$(PYTHON) scripts/unit_sizes.py $(BUILD)/units | tee $(BUILD)/units/sizes.txt

$(BUILD)/units/%/stat.json: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	RTL="$(RTL)" TOP=$* OUT=$(@D) yosys -q -l $(@D)/yosys.log -c scripts/synth.tcl

pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --sdc $(SDC) --pack-only \
	    --log $(BUILD)/pack/nextpnr.log

.PHONY: pnr bitstream

pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

# The configuration takes its name only after check_timing.py has passed, so a
# run that nextpnr completes but the sign-off fails leaves nothing to pack.
$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/stamps/pnr.sha
	@mkdir -p $(@D)
	rm -f $@ $@.tmp $(@D)/$(TOP).bit $(@D)/timing.txt $(@D)/report.json $(@D)/routed.json \
	    $(@D)/placement.png $(@D)/stopped.txt
	echo nextpnr-ecp5 $(DEVICE_FLAGS) $(PNR_FLAGS) --seed $* > $(@D)/command.txt
	$(if $(filter $*,$(SEEDS_EXTRA)),timeout $(EXTRA_LIMIT)) nextpnr-ecp5 $(DEVICE_FLAGS) $(PNR_FLAGS) --seed $* \
	    --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --sdc $(SDC) \
	    --textcfg $@.tmp --report $(@D)/report.json --write $(@D)/routed.json \
	    --log $(@D)/nextpnr.log > $(@D)/stdout.txt \
	    || { status=$$?; \
	         if test $$status = 124; then \
	             echo "stopped at the wall-clock limit of $(EXTRA_LIMIT) s" > $(@D)/stopped.txt; fi; \
	         if test -f $(@D)/routed.json; then \
	             $(PYTHON) scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png; fi; \
	         if test -f $(@D)/report.json; then \
	             $(PYTHON) scripts/check_timing.py $(@D)/report.json $(@D)/nextpnr.log \
	                 $(@D)/command.txt > $(@D)/timing.txt || cat $(@D)/timing.txt; fi; \
	         exit $$status; }
	$(PYTHON) scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png
	$(PYTHON) scripts/check_timing.py $(@D)/report.json $(@D)/nextpnr.log $(@D)/command.txt \
	    | tee $(@D)/timing.txt
	mv $@.tmp $@

# Every seed is run and reported; the release rule asks for the committed
# seed and at least one other to pass the sign-off. The extra seeds must pass
# it too, all but their core_clk figure.
.PHONY: seeds seeds-extra seeds-all

RULE_RUNS  := $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
EXTRA_RUNS := $(foreach s,$(SEEDS_EXTRA),$(BUILD)/pnr/seed$(s))

seeds:
	-$(MAKE) -k -j4 $(addsuffix /$(TOP).config,$(RULE_RUNS))
	$(PYTHON) scripts/check_seeds.py --committed $(SEED) $(RULE_RUNS) | tee $(BUILD)/pnr/seeds.txt

seeds-extra:
	-$(MAKE) -k -j4 $(addsuffix /$(TOP).config,$(EXTRA_RUNS))
	$(PYTHON) scripts/check_seeds.py --extra $(EXTRA_RUNS) | tee $(BUILD)/pnr/seeds-extra.txt

seeds-all:
	-$(MAKE) -k -j8 $(addsuffix /$(TOP).config,$(RULE_RUNS) $(EXTRA_RUNS))
	$(PYTHON) scripts/check_seeds.py --committed $(SEED) $(RULE_RUNS) --extra $(EXTRA_RUNS) \
	    | tee $(BUILD)/pnr/seeds-all.txt

bitstream: $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

$(BUILD)/pnr/seed%/$(TOP).bit: $(BUILD)/pnr/seed%/$(TOP).config
	$(call signed_off,$(@D),bitstream)
	ecppack --compress $< $@

# ----------------------------------------------------------------------------
# Full-size runs outside CI
# ----------------------------------------------------------------------------

.PHONY: model rates release

include formal/model.mk
include rtl/mgmt/flash.mk
include tests/planted/planted.mk

rates:
	$(MAKE) -C tests/tb rates

# Every release figure: the CI checks, the four seeds, the bitstream and the
# flash image built from it, the rate runs, the directed tests with merged
# coverage, the netlist smoke test, the four-state run and the protocol models.
# A step that fails or cannot run fails the release.
release:
	$(PYTHON) scripts/release.py --build $(BUILD) --seed $(SEED)

ci: test
