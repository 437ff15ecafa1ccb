# ============================================================================
# Makefile : unit smoke tests of the RTL
# ============================================================================
# Each area's runner builds its own testbench and exits non-zero on a
# failing check. Verilator is used where the area supports it, because it is
# the faster of the two simulators here.

PYTHON ?= python3
ROOT   := $(abspath ../..)

.PHONY: all hlink port xport desc desc-races desc-sweeps desc-lockstep mgmt mon

DESC_RELEASE_TESTS := pending_start_at_fence weight_change_in_turn
DESC_CI_FILTER     := ^(?!.*\b(pending_start_at_fence|weight_change_in_turn)\b)

# race tests that fail on the current unit and stay in the runs
DESC_MISSES := acked_past_fault_at_0 acked_past_fault_at_100 acked_past_fault_at_200

all: hlink port xport desc mgmt mon

hlink:
	cd $(ROOT) && tests/rtl/hlink/run.sh verilator

port:
	cd $(ROOT) && tests/rtl/port/run.sh verilator 1 2

xport:
	cd $(ROOT) && $(PYTHON) tests/rtl/xport/run.py verilator

desc:
	cd $(ROOT) && DESC_FILTER='$(DESC_CI_FILTER)' $(PYTHON) tests/rtl/desc/run.py
	cd $(ROOT) && $(PYTHON) tests/rtl/desc/run_moderation.py
	cd $(ROOT) && mkdir -p build/desc && iverilog -g2012 -o build/desc/tb_moderation.vvp \
	    rtl/desc/desc_moderation.sv tests/rtl/desc/tb_moderation.sv && \
	    vvp -N build/desc/tb_moderation.vvp
	cd $(ROOT) && iverilog -g2012 -o build/desc/tb_sched.vvp \
	    rtl/desc/desc_sched.sv tests/rtl/desc/tb_sched.sv && \
	    vvp -N build/desc/tb_sched.vvp
	cd $(ROOT) && iverilog -g2012 -o build/desc/tb_picks.vvp \
	    rtl/desc/desc_picks.sv tests/rtl/desc/tb_picks.sv && \
	    vvp -N build/desc/tb_picks.vvp
	cd $(ROOT) && DESC_TESTS=test_start_link_down DESC_BUILD=tb_start_link_down \
	    $(PYTHON) tests/rtl/desc/run.py
	cd $(ROOT) && DESC_TESTS=test_replay_restore DESC_BUILD=tb_replay_restore \
	    $(PYTHON) tests/rtl/desc/run.py
	cd $(ROOT) && DESC_TESTS=test_races DESC_BUILD=tb_races DESC_MISSES='$(DESC_MISSES)' \
	    $(PYTHON) tests/rtl/desc/run.py

# every offset of the race sweeps
desc-races:
	cd $(ROOT) && DESC_TESTS=test_races DESC_BUILD=tb_races_full DESC_RACES=full \
	    DESC_MISSES='$(DESC_MISSES)' $(PYTHON) tests/rtl/desc/run.py

# Run by make release. The two slowest descriptor tests and the restore sweep
# at every offset left CI here, because together they took about 150 s of it.
desc-sweeps: desc-races
	cd $(ROOT) && DESC_TESTS=test_replay_restore DESC_BUILD=tb_replay_restore_full \
	    DESC_RESTORE=full $(PYTHON) tests/rtl/desc/run.py
	cd $(ROOT) && DESC_BUILD=tb_release $(PYTHON) tests/rtl/desc/run.py $(DESC_RELEASE_TESTS)

# The descriptor unit beside the unit of DESC_REFERENCE on every descriptor bench
# scenario, the full race sweeps included, stopped at the first cycle in which an
# output or a RAM write differs. It is not part of all, because it doubles the bench
# time. The default is main with the last change of the unit before its split.
DESC_REFERENCE ?= 32d9721

desc-lockstep:
	cd $(ROOT) && DESC_RACES=full DESC_RESTORE=full $(PYTHON) tests/rtl/desc/lockstep/run_lockstep.py \
	    --reference $(DESC_REFERENCE)

mgmt:
	cd $(ROOT) && tests/rtl/mgmt/run.sh verilator

mon:
	cd $(ROOT) && tests/rtl/mon/run.sh verilator
