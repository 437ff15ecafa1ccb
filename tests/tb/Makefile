# ============================================================================
# Makefile : top-level testbench of rnic_top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TB          := $(ROOT)/tests/tb
BUILD       := $(ROOT)/build/tb
PYTHON      ?= python3
YOSYS_SHARE ?= /usr/local/share/yosys
YOSYS_ECP5  ?= $(YOSYS_SHARE)/ecp5

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

FILE_LISTS := $(sort $(wildcard $(ROOT)/rtl/*/files.f)) $(wildcard $(ROOT)/rtl/hlink/cpl_router.f)
RTL        := $(shell cd $(ROOT) && cat $(FILE_LISTS) /dev/null | sed -e 's/\#.*//' \
                | awk 'NF && !seen[$$1]++ { print "$(ROOT)/" $$1 }')
RTL_DIRS   := $(sort $(dir $(RTL)))
SIM_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.sv $(ROOT)/sim/ecp5/*.v))
HARNESS    := $(TB)/tb_clock.sv $(TB)/tb_packet_source.sv $(TB)/tb_packet_sink.sv \
              $(TB)/models/bridge_phy.sv $(TB)/models/rgmii_phy.sv $(TB)/models/spi_flash.sv \
              $(TB)/tb_top.sv
SYNTH_BUILD ?= $(ROOT)/build
NETLIST    := $(SYNTH_BUILD)/synth/rnic_top_netlist.v

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SHORT_TESTS := test_single_frame_smoke test_short_frames
ALL_TESTS   := $(SHORT_TESTS) test_512_segments_every_offset test_tiny_pieces_every_offset \
               test_error_completion_one_queue test_completion_timeout_retrains \
               test_chain_loops test_table_ring_restart test_third_start_rejected \
               test_corrupt_completion_never_sent test_reset_domain_mid_traffic_core \
               test_reset_domain_mid_traffic_link_rx test_reset_domain_mid_traffic_link_tx \
               test_reset_domain_mid_traffic_eth_rx test_fence_then_start_new_generation \
               test_bad_magic test_zero_length test_length_mismatch \
               test_status_writeback_done_all test_link_drop_mid_message \
               test_board_reset_clears_generation test_flash_golden_protected \
               test_mdio_frames test_counters_match_traffic \
               test_moderation_threshold_0_and_1 test_moderation_threshold_3 \
               test_moderation_timer_alone test_moderation_error_flushes_held \
               test_moderation_start_keeps_count test_moderation_fence_drops_held \
               test_replay_nak_mid_message test_replay_timeout test_replay_across_table_link \
               test_replay_ack_during_replay test_replay_lost_first_frame test_replay_retry_limit \
               test_replay_timer_after_abort test_wrr_weights_share \
               test_wrr_weight_zero_and_restart test_link_drop_between_frames \
               test_desc_error_after_lost_frame test_late_ack_after_fence \
               test_replay_window_full test_start_at_link_down \
               test_eye_frame_lane_skew_0_3_ui test_eye_frame_lane_skew_0_5_ui \
               test_eye_frame_lane_skew_0_7_ui test_eye_clock_edge_aligned \
               test_replay_waits_heavy_weight \
               test_fence_window_recovers test_fence_counts_once test_fence_no_stale_word \
               test_read_window_bound test_train_late_framing \
               test_train_after_scan_cut test_protocol_unallocated_slot \
               test_protocol_slot_overfill test_protocol_bad_header \
               test_wrr_weight_change_in_turn \
               test_hold_desc_read_error_and_chain_loop test_hold_bad_pointer_and_frame_error \
               test_hold_link_down \
               test_eye_budget_pins_frame_0_3_ui_seed_1 test_eye_budget_pins_frame_0_3_ui_seed_2 test_eye_budget_pins_frame_0_3_ui_seed_3 \
               test_eye_budget_pins_frame_0_5_ui_seed_1 test_eye_budget_pins_frame_0_5_ui_seed_2 test_eye_budget_pins_frame_0_5_ui_seed_3 \
               test_eye_budget_pins_frame_0_7_ui_seed_1 test_eye_budget_pins_frame_0_7_ui_seed_2 test_eye_budget_pins_frame_0_7_ui_seed_3 \
               test_eye_budget_pins_edge_aligned_seed_1 test_eye_budget_pins_edge_aligned_seed_2 test_eye_budget_pins_edge_aligned_seed_3 \
               test_eye_budget_sampling_frame_0_3_ui_seed_1 test_eye_budget_sampling_frame_0_3_ui_seed_2 test_eye_budget_sampling_frame_0_3_ui_seed_3 \
               test_eye_budget_sampling_frame_0_5_ui_seed_1 test_eye_budget_sampling_frame_0_5_ui_seed_2 test_eye_budget_sampling_frame_0_5_ui_seed_3 \
               test_eye_budget_sampling_frame_0_7_ui_seed_1 test_eye_budget_sampling_frame_0_7_ui_seed_2 test_eye_budget_sampling_frame_0_7_ui_seed_3 \
               test_eye_budget_sampling_edge_aligned_seed_1 test_eye_budget_sampling_edge_aligned_seed_2 test_eye_budget_sampling_edge_aligned_seed_3 \
               test_train_late_framing_at_bound test_train_late_framing_past_bound \
               test_train_late_framing_760_us test_train_late_framing_830_us \
               test_train_late_framing_834_us test_train_late_framing_838_us \
               test_fault_holds_own_queue test_fault_at_oldest_replayed_copy \
               test_fault_at_later_replayed_copy test_fault_after_delivered_copies \
               test_cancel_over_read_error test_window_one_restart_after_fault \
               test_fault_gone_at_reread test_fault_holds_own_queue_all_ports \
               test_fault_holds_own_queue_all_ports_midstream test_fault_at_replayed_frame_start \
               test_fault_at_replayed_frame_start_oldest \
               test_fault_at_replayed_frame_start_acks_lost \
               test_fault_at_replayed_frame_start_delivered \
               test_restart_after_fence_missing_header test_restart_after_fence_bad_magic \
               test_restart_after_fence_zero_length test_restart_after_board_reset_missing_header \
               test_restart_after_board_reset_bad_magic test_restart_after_board_reset_zero_length \
               test_round_robin_while_status_waits test_status_after_ack_streaming \
               test_replay_with_full_completion_ring test_replay_with_full_ring_tail_dropped \
               test_reserve_waits_for_frame_behind test_reserve_ends_at_two_whole_frames \
               test_reserve_ends_at_hold_limit test_reserve_not_with_reads_together
# Failing tests kept in the directed set, each a known issue of the README.
# They must fail as listed, and the results check fails if one passes.
LISTED_MISSES :=

# ACKs and NAKs placed at chosen cycles against a replay restore (test_hold). CI runs
# the sample, and hold-sweeps every point of each sweep. A sweep whose race the top
# level does not reach is listed in HOLD_UNREACHED, a known issue of the README, and
# check_sides.py fails if one of its points reaches it.
HOLD_SAMPLE := acked_copy_fault_at_1 acked_copy_fault_at_1180 acked_copy_fault_at_1250 \
               ack_around_request_at_90 busy_ack_around_request_at_90
HOLD_TESTS  := $(addprefix acked_copy_fault_at_,1 100 400 800 1000 \
                   $(shell seq 1060 4 1216) 1250 1300 1500 2000) \
               $(addprefix ack_around_request_at_,1 40 60 $(shell seq 76 2 98) 100 120 160 200 300) \
               $(addprefix busy_ack_around_request_at_,1 40 60 $(shell seq 76 2 128) 140 160 200 300)
HOLD_UNREACHED := ack_around_request_at

RATE_TESTS  := test_rate_all_queues test_rate_one_queue_per_port test_rate_one_queue_256 \
               test_rate_segments_128 test_rate_segments_64
RATE_EXTRA_TESTS := test_rate_weights test_rate_window_bound test_rate_host_stalls \
                    test_rate_weights_odd test_rate_weights_heavy
RATE_DOORBELL_TESTS := test_rate_doorbell_8_ack_10 test_rate_doorbell_8_ack_40 \
                       test_rate_doorbell_32_ack_10 test_rate_doorbell_32_ack_40 \
                       $(addprefix test_rate_doorbell_one_port_seed_,1 2 3 4) \
                       $(addprefix test_rate_doorbell_zero_piece_seed_,1 2 3 4)
RATE_ANY_ORDER_TESTS := $(addprefix test_rate_any_order_seed_,1 2 3 4) \
                        test_rate_any_order_all_queues test_rate_any_order_one_queue_per_port
RATE_INTERLEAVED_TESTS := $(addprefix test_rate_interleaved_seed_,1 2 3 4 5 6)

# Promised rate runs that miss line rate and stay in the runs, by test and by run name.
# Each must fail as listed, and one that passes fails the check.
RATE_MISSES     :=
RATE_MISS_RUNS  :=

VERILATOR_ARGS := --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
                  -Wno-INITIALDLY -Wno-STMTDLY -Wno-ZERODLY $(addprefix +incdir+,$(RTL_DIRS))
TB_JOBS        ?= 2
BUILD_OPT      := OPT_FAST=-O1 OPT_SLOW=-O0 -j$(TB_JOBS)
PYTHONPATH_TB  := $(TB):$(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

# ----------------------------------------------------------------------------
# Verilator build and cocotb run
# ----------------------------------------------------------------------------

# The simulator is built here rather than by cocotb's makefiles, because they
# make every signal of the design public, which triples the C++ and its
# compile time. harness.vlt makes public only what the tests reach.
COCOTB_LIB   := $(shell cocotb-config --lib-dir)
COCOTB_SHARE := $(shell cocotb-config --share)

# A simulator links the cocotb it was built with, so another cocotb on PATH
# (a CI virtual environment) gives a stamp of its own and a rebuild.
COCOTB_STAMP := $(BUILD)/cocotb-$(shell echo '$(COCOTB_LIB)' | sha256sum | cut -c1-12).stamp

$(COCOTB_STAMP):
	@mkdir -p $(@D)
	touch $@

# verilate BUILD-NAME, sources, extra arguments, C++ optimization (default BUILD_OPT)
define verilate
	@mkdir -p $(BUILD)/$(1)
	verilator -cc --exe -Mdir $(BUILD)/$(1)/obj --top-module tb_top --vpi --prefix Vtop -o Vtop \
	    --timescale 1ps/1fs -j $(TB_JOBS) $(VERILATOR_ARGS) $(3) $(TB)/harness.vlt \
	    -LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
	    $(2) $(COCOTB_SHARE)/lib/verilator/verilator.cpp > $(BUILD)/$(1)/verilate.log 2>&1 \
	    || { grep -E '%Error' $(BUILD)/$(1)/verilate.log | head -40 >&2; exit 1; }
	$(MAKE) -s -C $(BUILD)/$(1)/obj -f Vtop.mk $(or $(4),$(BUILD_OPT)) > $(BUILD)/$(1)/compile.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/compile.log >&2; exit 1; }
endef

# run RUN-NAME, BUILD-NAME, tests, test module, wall-clock limit per test in seconds
#
# Every test runs in a simulator process of its own, so that no state left in
# the models by one test reaches the next. TB_PARALLEL tests run at a time.
TB_PARALLEL ?= 1

define cocotb_run
	$(PYTHON) $(TB)/scripts/run_tests.py --simulator $(BUILD)/$(2)/obj/Vtop \
	    --results $(BUILD)/$(1)/results --module $(4) --limit $(5) --jobs $(TB_PARALLEL) \
	    --plusargs "$(TB_PLUSARGS)" --pythonpath "$(PYTHONPATH_TB)" --tb-build $(BUILD) $(3)
	$(PYTHON) $(TB)/scripts/check_results.py $(BUILD)/$(1)/results $(3) \
	    --misses $(filter $(LISTED_MISSES),$(3))
endef

SIM_SOURCES     = $(SIM_MODELS) $(RTL) $(HARNESS)
STANDIN_SOURCES = $(TB)/standin/rnic_standin.sv $(HARNESS)

$(BUILD)/verilator/obj/Vtop: $(SIM_SOURCES) $(TB)/harness.vlt $(COCOTB_STAMP) | rtl-present
	$(call verilate,verilator,$(SIM_SOURCES))

$(BUILD)/standin/obj/Vtop: $(STANDIN_SOURCES) $(TB)/harness.vlt $(COCOTB_STAMP)
	$(call verilate,standin,$(STANDIN_SOURCES),-DTB_NO_FLASH -DTB_NO_PROBES)

$(BUILD)/coverage/obj/Vtop: $(SIM_SOURCES) $(TB)/harness.vlt $(COCOTB_STAMP) | rtl-present
	$(call verilate,coverage,$(SIM_SOURCES),--coverage-line)

.PHONY: short all hold-sweeps rates netlist netlist-run coverage fourstate standin units rtl-present \
        clean sim-build

sim-build: $(BUILD)/verilator/obj/Vtop $(BUILD)/coverage/obj/Vtop

short: units $(BUILD)/verilator/obj/Vtop
	$(call cocotb_run,short,verilator,$(SHORT_TESTS),test_top,600)
	$(call cocotb_run,hold-sample,verilator,$(HOLD_SAMPLE),test_hold,600)
	$(PYTHON) $(TB)/scripts/check_sides.py $(BUILD)/hold-sample/results $(HOLD_SAMPLE) \
	    --unreached $(HOLD_UNREACHED)

hold-sweeps: $(BUILD)/verilator/obj/Vtop
	$(call cocotb_run,hold,verilator,$(HOLD_TESTS),test_hold,900)
	$(PYTHON) $(TB)/scripts/check_sides.py $(BUILD)/hold/results $(HOLD_TESTS) \
	    --unreached $(HOLD_UNREACHED)

all: $(BUILD)/verilator/obj/Vtop
	$(call cocotb_run,all,verilator,$(ALL_TESTS),test_top,2400)

# The table is printed even when a run fails, and the results are checked after it.
rates: $(BUILD)/verilator/obj/Vtop
	rm -f $(BUILD)/rates.json
	-$(call cocotb_run,rates,verilator,$(RATE_TESTS) $(RATE_EXTRA_TESTS) $(RATE_DOORBELL_TESTS) \
	    $(RATE_ANY_ORDER_TESTS) $(RATE_INTERLEAVED_TESTS),test_top,14400)
	$(PYTHON) $(TB)/scripts/check_rates.py $(BUILD)/rates.json \
	    --misses $(RATE_MISS_RUNS)
	$(PYTHON) $(TB)/scripts/check_results.py $(BUILD)/rates/results $(RATE_TESTS) $(RATE_EXTRA_TESTS) \
	    $(RATE_DOORBELL_TESTS) $(RATE_ANY_ORDER_TESTS) $(RATE_INTERLEAVED_TESTS) \
	    --misses $(RATE_MISSES)

rtl-present:
	@test -f $(ROOT)/rtl/top/rnic_top.sv || { echo "tb: rtl/top/rnic_top.sv does not exist" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Harness checks without the RTL
# ----------------------------------------------------------------------------

units:
	cd $(TB) && $(PYTHON) -m pytest -q -p no:cacheprovider test_harness_units.py

standin: $(BUILD)/standin/obj/Vtop
	$(call cocotb_run,standin,standin,test_standin_register_access test_standin_frame_loopback test_standin_retrain,test_standin,600)

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Failing tests do not stop the figure, which counts whatever ran.
coverage: $(BUILD)/coverage/obj/Vtop
	-$(call cocotb_run,coverage,coverage,$(ALL_TESTS),test_top,3600)
	ls $(BUILD)/coverage/results/*/coverage.dat > /dev/null \
	    || { echo "tb: no test wrote coverage.dat" >&2; exit 1; }
	cd $(BUILD)/coverage && rm -rf annotated && \
	    verilator_coverage --write merged.dat results/*/coverage.dat && \
	    verilator_coverage --annotate annotated --annotate-min 1 --write-info coverage.info merged.dat
	$(PYTHON) $(TB)/scripts/coverage_figure.py $(BUILD)/coverage/coverage.info $(ROOT)/rtl \
	    --target 90 --out $(BUILD)/coverage/summary.txt
	$(PYTHON) $(TB)/scripts/check_results.py $(BUILD)/coverage/results $(ALL_TESTS) \
	    --misses $(filter $(LISTED_MISSES),$(ALL_TESTS))

# ----------------------------------------------------------------------------
# Netlist smoke test
# ----------------------------------------------------------------------------

$(NETLIST): $(SYNTH_BUILD)/synth/rnic_top.json
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Cells that Yosys's ECP5 simulation library models are taken from it, and
# the project's models fill in the rest. simcells.v covers the generic
# tristate buffers that synthesis leaves on the bidirectional pins.
#
# The library declares DP16KD only as a black box, which Verilator builds as
# an empty module whose outputs read zero. Black boxes are therefore removed
# from a copy of the library, and the script fails on any netlist cell that
# is left without a model.
NETLIST_CELLS = $(BUILD)/netlist/cells.f

$(NETLIST_CELLS): $(NETLIST) $(SIM_MODELS) $(YOSYS_ECP5)/cells_sim.v $(TB)/scripts/netlist_cells.py
	@mkdir -p $(@D)
	$(PYTHON) $(TB)/scripts/netlist_cells.py --library $(YOSYS_ECP5)/cells_sim.v \
	    --generic $(YOSYS_SHARE)/simcells.v --models $(SIM_MODELS) --netlist $(NETLIST) \
	    --out-library $(@D)/cells_sim.v --out-list $@ | tee $(@D)/cells.txt

# The flattened netlist gives about 200 MB of C++, which is compiled without
# optimization because the compile, not the short run, dominates.
NETLIST_OPT     = OPT_FAST=-O0 OPT_SLOW=-O0 -j$(TB_JOBS)
NETLIST_SOURCES = -f $(NETLIST_CELLS) $(NETLIST) $(HARNESS)

$(BUILD)/netlist/obj/Vtop: $(NETLIST_CELLS) $(NETLIST) $(HARNESS) $(TB)/harness.vlt $(COCOTB_STAMP)
	$(call verilate,netlist,$(NETLIST_SOURCES),+incdir+$(YOSYS_ECP5) -DTB_NO_FLASH -DTB_NO_PROBES,$(NETLIST_OPT))

# The root synthesis keeps its own content stamps, so it reruns only on a
# change. SYNTH_BUILD is its build folder, passed as BUILD so that a BUILD
# given to this Makefile does not reach it.
netlist: rtl-present
	$(MAKE) -C $(ROOT) BUILD=$(SYNTH_BUILD) synth
	$(MAKE) -f $(TB)/Makefile netlist-run

netlist-run: $(BUILD)/netlist/obj/Vtop
	$(call cocotb_run,netlist,netlist,test_single_frame_smoke,test_top,3600)

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

fourstate: rtl-present
	@mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/tb.vvp -s tb_fourstate $(addprefix -I,$(RTL_DIRS)) \
	    $(SIM_MODELS) $(RTL) $(TB)/tb_clock.sv $(TB)/tb_fourstate.sv \
	    2>&1 | tee $(BUILD)/fourstate/compile.log
	timeout --foreground 3600 vvp -n $(BUILD)/fourstate/tb.vvp $(if $(filter fourstate-x,$(TB_PLANT)),+plant_x) \
	    | tee $(BUILD)/fourstate/run.log
	grep -q '^fourstate: pass' $(BUILD)/fourstate/run.log

clean:
	rm -rf $(BUILD)
