# ============================================================================
# monitors.mk
# Own simulations that watch the design beside the locked bench
# ============================================================================

# Each monitor is a top that holds the locked bench and watches its DUT
# through hierarchical names, so it runs on RTL only and stays outside the
# sign-off's bench. The targets take the current lane's RTL and cases, and
# run through the lane prefixes: make regfile-access-monitor, make
# regfile-load-monitor, make lp-load-monitor, make compact-load-monitor.
# MONITOR_RTL names a folder with a copy of the lane's RTL, to try a monitor
# on a changed design. The file list still comes from the lane's sources.
MONITOR_DIR   := $(BUILD)/checks/monitors
MONITOR_HOME  := tests/monitors
MONITOR_RTL   ?= $(patsubst %/,%,$(dir $(RTL_LIST)))
MONITOR_CASES ?= $(dir $(RTL_LIST))../tests/cases
MONITOR_FILES  = $(patsubst $(dir $(RTL_LIST))%,$(MONITOR_RTL)/%,$(RTL_FILES)) $(MACRO_MODELS) \
                 tb/tb_output_checks.sv tb/tb_kirtle_npa.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run is CASE:SEED:CLASSES, a case at the seed of its bench run with
# the event classes that it must show beyond those of every run.
# The case workload gives full solves, forwarding hits across closes, align
# markers on steal slots, reads coefficient reads without a solve, resets
# block resets in mid-traffic, skips and pivots the copies of skipped and
# faulted conditions, and hold_resets block resets near closes.
ACCESS_MONITOR_SOLVE := close,window_row_read,history_row_read,history_row_write,solver_read

ACCESS_MONITOR_RUNS ?= workload:1:$(ACCESS_MONITOR_SOLVE) \
                       forwarding:2:$(ACCESS_MONITOR_SOLVE) \
                       align:3:$(ACCESS_MONITOR_SOLVE) \
                       reads:5:register_read \
                       resets:7:register_read,later_reset \
                       skips:9:$(ACCESS_MONITOR_SOLVE),register_read \
                       hold_resets:15:$(ACCESS_MONITOR_SOLVE),later_reset \
                       pivots:16:$(ACCESS_MONITOR_SOLVE)

LOAD_MONITOR_SOLVE := count_load,window_load,history_load,result_load,seed_load,operand_read,history_write_read

LOAD_MONITOR_RUNS ?= workload:1:$(LOAD_MONITOR_SOLVE),coef_word_read \
                     forwarding:2:$(LOAD_MONITOR_SOLVE),coef_word_read \
                     align:3:$(LOAD_MONITOR_SOLVE),coef_word_read \
                     reads:5:register_read \
                     resets:7:register_read,later_reset \
                     skips:9:$(LOAD_MONITOR_SOLVE),coef_word_read,solver_copy_read,register_read \
                     hold_resets:15:$(LOAD_MONITOR_SOLVE),coef_word_read,later_reset \
                     pivots:16:$(LOAD_MONITOR_SOLVE),coef_word_read,solver_copy_read

monitor_field = $(word $(1),$(subst :, ,$(2)))

# $(1) monitor, $(2) case, $(3) seed, $(4) event classes
define monitor_sim
	@echo "$(1): case $(2), seed $(3), RTL $(MONITOR_RTL)"
	@$(MAKE) --no-print-directory sim SIM_TOP=tb_$(1) SIM_SEED=$(3) \
	  SIM_FILES="$(MONITOR_FILES) $(MONITOR_HOME)/tb_$(1).sv" \
	  SIM_ARGS="+test=$(2) +seed=$(3) +case_dir=$(MONITOR_CASES) +expect=$(4)" \
	  > $(MONITOR_DIR)/$(1)_$(2).log 2>&1; echo $$? > $(MONITOR_DIR)/$(1)_$(2).status

endef

# The bench's verdict, and the monitor's own, which comes after it
# $(1) monitor, $(2) case
define monitor_verdict
	@grep -m 5 '^MISS' $(MONITOR_DIR)/$(1)_$(2).log || true
	@grep -E '^$(subst _, ,$(1)): ' $(MONITOR_DIR)/$(1)_$(2).log || true
	$(call bench_verdict,$(MONITOR_DIR)/$(1)_$(2).log)
	@grep -qx '$(subst _, ,$(1)): PASS' $(MONITOR_DIR)/$(1)_$(2).log \
	  || { echo "$(1)_$(2): no verdict of the monitor, see $(MONITOR_DIR)/$(1)_$(2).log"; exit 1; }

endef

# $(1) monitor, $(2) runs
define monitor_runs
	@mkdir -p $(MONITOR_DIR)
	$(foreach run,$(2),$(call monitor_sim,$(1),$(call monitor_field,1,$(run)),$(call monitor_field,2,$(run)),$(call monitor_field,3,$(run))))
	$(foreach run,$(2),$(call monitor_verdict,$(1),$(call monitor_field,1,$(run))))
endef

.PHONY: access-monitor load-monitor

# ----------------------------------------------------------------------------
# Macro accesses
# ----------------------------------------------------------------------------
# The derivative's macro enables against the schedule of Kirtle-NPA
# Specification, section 14.6. Only the derivative has the two-port
# coefficient macro whose pins the monitor reads.
access-monitor:
	$(call monitor_runs,access_monitor,$(ACCESS_MONITOR_RUNS))

# ----------------------------------------------------------------------------
# Unloaded gated registers
# ----------------------------------------------------------------------------
# The solver's bank words and the coefficient read register, which have no
# reset and sit behind release 1.3's clock gates, from release 1.3 on.
load-monitor:
	$(call monitor_runs,load_monitor,$(LOAD_MONITOR_RUNS))

# ----------------------------------------------------------------------------
# TX framing
# ----------------------------------------------------------------------------
# An idle TX word before every set header, and the launch of a later set's
# header and last word within 40 and 1,608 cycles of its solve's last
# coefficient write (Kirtle-NPA Interface, section 5). The TX ports and the
# store's write are watched, and the check stays an own simulation, because
# the bench's twelve runs are taken. It runs on every layout's RTL: make
# tx-framing, eco-tx-framing and the grade-, lp-, compact- and regfile-
# prefixed targets.
# The case resp_before_header puts a response word near most headers,
# read_load has reads every four positions over every set but its start, and
# header_load has them across a set's start. The cases resets and reads run
# at the seeds of their bench runs: resets has one header with a response
# near it, in its epoch 1, and reads one set alone.
TX_FRAMING_RUNS ?= resp_before_header:16:response_near,response_gap,later_header,later_reset \
                   read_load:16:response_near,response_gap,later_header \
                   header_load:16:response_near,response_gap,later_header \
                   resets:7:response_near,later_reset \
                   reads:5:

.PHONY: tx-framing eco-tx-framing

# The lane's clock period rides behind the event classes, so that a grade
# runs the bench at its own period as its sign-off does.
tx-framing:
	@test -n "$(CASE_PERIOD_NS)" || { echo "tx-framing: no clock period in $(CASE_DESIGN)"; exit 1; }
	@mkdir -p $(MONITOR_DIR)
	$(foreach run,$(TX_FRAMING_RUNS),$(call monitor_sim,tx_framing,$(call monitor_field,1,$(run)),$(call monitor_field,2,$(run)),$(call monitor_field,3,$(run)) +period_ns=$(CASE_PERIOD_NS)))
	$(foreach run,$(TX_FRAMING_RUNS),$(call monitor_verdict,tx_framing,$(call monitor_field,1,$(run))))

# ECO 1 shares the release's build folder, so its logs go beside its sources
eco-tx-framing: $(ECO_STAMP)
	+$(MAKE) --no-print-directory tx-framing RTL_LIST=$(ECO_RTL_LIST) CASE_DESIGN=eco/design.json \
	  MONITOR_DIR=$(ECO_DIR)/checks/monitors

# ----------------------------------------------------------------------------
# RX latency and lane resets
# ----------------------------------------------------------------------------
# The latency from each lane's capture to the word's stream position, the
# words used after a LANE_RESET write and the first marker used after it,
# against the bounds of Kirtle-NPA Interface, sections 2.3 and 7. The runs
# take the lane phases of every seed, with synchronizers that settle on time,
# at the bench's rate of late settling, and a cycle late at every change.
RX_LATENCY_DIR    := $(MONITOR_DIR)/rx_latency
RX_LATENCY_CASES  ?= lane_reset_words
RX_LATENCY_SEEDS  ?= $(shell seq 1 32)
RX_LATENCY_SETTLE ?= 0 16 4096
RX_LATENCY_BOUNDS ?= +latency_min=6 +latency_max=8 +used_after=2 +marker_min=29 +marker_max=31

.PHONY: rx-latency

rx-latency:
	@rm -rf $(RX_LATENCY_DIR) && mkdir -p $(RX_LATENCY_DIR)
	@for test in $(RX_LATENCY_CASES); do for settle in $(RX_LATENCY_SETTLE); do for seed in $(RX_LATENCY_SEEDS); do \
	  log=$(RX_LATENCY_DIR)/$${test}_$${seed}_$${settle}.log; \
	  $(MAKE) --no-print-directory sim SIM_TOP=tb_rx_latency SIM_SEED=$$seed \
	    SIM_FILES="$(MONITOR_FILES) $(MONITOR_HOME)/tb_rx_latency.sv" \
	    SIM_ARGS="+test=$$test +seed=$$seed +settle_late=$$settle +case_dir=$(MONITOR_CASES) $(RX_LATENCY_BOUNDS)" \
	    > $$log 2>&1; echo $$? > $(RX_LATENCY_DIR)/$${test}_$${seed}_$${settle}.status; \
	done; done; done
	@awk -f $(MONITOR_HOME)/rx_latency.awk $(RX_LATENCY_DIR)/*.log
	@failed=0; runs=0; for log in $(RX_LATENCY_DIR)/*.log; do \
	  runs=$$((runs + 1)); \
	  if [ "$$(cat $${log%.log}.status)" != 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log \
	     || ! grep -qx 'rx latency: PASS' $$log; then \
	    failed=$$((failed + 1)); echo "rx-latency: $$(basename $$log .log) failed, see $$log"; \
	    grep -m 3 -E '^(MISS|BENCH FAIL)' $$log; \
	  fi; \
	done; \
	echo "rx-latency: $$failed of $$runs runs failed ($(RX_LATENCY_BOUNDS))"; test $$failed = 0
