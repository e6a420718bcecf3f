# ============================================================================
# tools.mk
# Tool programs, synthesis and equivalence rules
# ============================================================================

TOP            ?= kirtle_npa
BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow

# ============================================================================
# Programs
# ============================================================================

SYNTH_EXE      := gatesyn
PNR_EXE        := laypnr
OPENROAD_GUI   := openroad
SIM_EXE        := poppy
EQUIV_EXE      := eqcheck
TOOLS_THREADS  := 4

# ============================================================================
# Kit
# ============================================================================

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM

# The first flavour gives the flops. Standard cells come before the macros,
# whose Liberty is in ns and pF, because the first file read sets the units.
ASAP7_VT       := LVT RVT SLVT
CELL_GROUPS    := SEQ INVBUF SIMPLE AO OA
CELL_LIBS      := $(foreach vt,$(ASAP7_VT),$(foreach group,$(CELL_GROUPS), \
                    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
# The macro masters, one entry each. A layout that maps every store onto one
# master names it once.
MACRO_NAMES    ?= fakeregfile_64x64 fakeram7_128x64
MACRO_LIBS     := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LIBS     := $(strip $(CELL_LIBS) $(MACRO_LIBS))

# ============================================================================
# Sources
# ============================================================================

RTL_LIST       := rtl/$(TOP).f
RTL_FILES       = $(addprefix $(dir $(RTL_LIST)), \
                    $(shell sed -e 's://.*::' -e '/^+incdir+/d' $(RTL_LIST) 2>/dev/null))
SDC_FUNC       := constraints/$(TOP)_func.sdc
SDC_SHIFT      := constraints/$(TOP)_shift.sdc

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_LOG      := $(SYNTH_DIR)/$(TOP).log
SYNTH_STAT     := $(SYNTH_DIR)/$(TOP).stat
SYNTH_STAGES   := $(SYNTH_DIR)/stages
UNITS_DIR      := $(SYNTH_DIR)/units
SLVT_MAX_PCT   := 35

export ASAP7_DIR SYNTH_LIBS MACRO_NAMES

.PHONY: synth synth-units vt-share equiv equiv-scan equiv-layout equiv-rtl sim cell-models

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) tools/synth.tcl $(TOP) $(RTL_LIST) $(SDC_FUNC) $(SYNTH_DIR) flat \
	  > $(SYNTH_LOG) 2>&1 || { tail -30 $(SYNTH_LOG); exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_LOG)
	$(MAKE) --no-print-directory vt-share VT_NETLIST=$@

# Cell counts by unit, from a build that keeps each module as a group
synth-units: $(UNITS_DIR)/$(TOP).stat

$(UNITS_DIR)/$(TOP).stat: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC)
	@mkdir -p $(UNITS_DIR)
	$(SYNTH_EXE) tools/synth.tcl $(TOP) $(RTL_LIST) $(SDC_FUNC) $(UNITS_DIR) units \
	  > $(UNITS_DIR)/$(TOP).log 2>&1 || { tail -30 $(UNITS_DIR)/$(TOP).log; exit 1; }
	@grep -E 'FLOW-040' $(UNITS_DIR)/$(TOP).log
	python3 tools/unit_cells.py $@ $(TOP) | tee $(UNITS_DIR)/units.txt

# SLVT share of the standard cells of a netlist, held to the specification's
# limit. Taps, fillers and decaps are left out of both counts.
VT_NETLIST     ?= $(SYNTH_NETLIST)

vt-share:
	@awk -v limit=$(SLVT_MAX_PCT) ' \
	  $$1 ~ /_ASAP7_75t_(L|R|SL|SRAM)$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ { \
	    cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { if (!cells) { print "vt-share: no kit cells in $(VT_NETLIST)"; exit 1 } \
	        share = 100 * slvt / cells; \
	        printf "vt-share: %d of %d cells SLVT (%.1f%%, limit %d%%)\n", slvt, cells, share, limit; \
	        exit (share > limit) }' $(VT_NETLIST)

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQUIV_DIR       = $(shell readlink -f $(BUILD))/eqcheck
EQUIV_CLOCKS   := aclk rclk0 rclkc rclk1
EQUIV_WALL_S   := 3600
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
SCAN_NETLIST   ?= $(FLOW_SCAN_NETLIST)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# An x in the reference (an undriven net, a read past an array's end) would
# have to match every value of the netlist, so the golden's x turns into a
# don't-care exactly when the reference findings name one.
UNKNOWN_KINDS  := x|undriven|full_case|parallel_case

# $(1) job, $(2) netlist, $(3) reference options, $(4) job template
define equiv_prepare
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(3) \
	  -F $(RTL_LIST) -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.findings
	python3 tools/eqcheck/prepare_netlist.py $(2) $(EQUIV_DIR)/$(1)/in/net.v $(3)
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(TOOLS_THREADS)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^($(UNKNOWN_KINDS)) ' $(EQUIV_DIR)/$(1)/in/ref.findings \
	                        && echo dont_care || echo free)|" \
	    $(4) > $(EQUIV_DIR)/$(1)/job.yaml
endef

# The synthesized netlist against the RTL, guided by the synthesis stages
equiv: $(EQUIV_NETLIST)
	$(call equiv_prepare,synth,$(EQUIV_NETLIST),,tools/eqcheck/synth.yaml)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/synth/in/stages
	cd $(EQUIV_DIR)/synth && $(EQUIV_EXE) --config job.yaml

# The layout's netlist with scan flops and chains, in functional mode. The
# synthesis stages still guide it, since the registers keep their names.
equiv-scan: $(SCAN_NETLIST)
	$(call equiv_prepare,scan,$(SCAN_NETLIST),--remove-port scan_out,tools/eqcheck/scan.yaml)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/scan/in/stages
	cd $(EQUIV_DIR)/scan && $(EQUIV_EXE) --config job.yaml

# The layout's netlist against the synthesized netlist that it was built
# from (the flow's copy, so that a newer synthesis does not stand in for it).
LAYOUT_GOLDEN  ?= $(FLOW_SYNTH_COPY)

equiv-layout: $(SCAN_NETLIST) $(LAYOUT_GOLDEN)
	rm -rf $(EQUIV_DIR)/layout && mkdir -p $(EQUIV_DIR)/layout/in
	python3 tools/eqcheck/prepare_netlist.py $(LAYOUT_GOLDEN) $(EQUIV_DIR)/layout/in/golden.v \
	  --remove-port scan_out
	python3 tools/eqcheck/prepare_netlist.py $(SCAN_NETLIST) $(EQUIV_DIR)/layout/in/net.v \
	  --remove-port scan_out
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(TOOLS_THREADS)|" \
	    tools/eqcheck/layout.yaml > $(EQUIV_DIR)/layout/job.yaml
	cd $(EQUIV_DIR)/layout && $(EQUIV_EXE) --config job.yaml

# A derivative's RTL against the RTL of the release that it came from, with
# the modules of EQUIV_RTL_BOXES as black boxes on both sides. The caller
# names the release's file list. The checker takes no word-level candidate,
# so both designs are lowered to generic gates by one script, registers kept
# by name, and the registers are paired. Neither side reaches a macro, so
# the standard cells are the only libraries.
EQUIV_RTL_GOLDEN_LIST ?=
EQUIV_RTL_BOXES       ?= npa_regfile_64x64 npa_ram_128x64
EQUIV_RTL_DIR          = $(EQUIV_DIR)/rtl

# $(1) side, $(2) file list
define equiv_rtl_side
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
	  $(foreach box,$(EQUIV_RTL_BOXES),--blackbox $(box)) -F $(2) \
	  -o $(EQUIV_RTL_DIR)/in/$(1).v --findings $(EQUIV_RTL_DIR)/in/$(1).findings
	$(SYNTH_EXE) tools/eqcheck/rtl_gates.tcl $(TOP) $(2) $(EQUIV_RTL_DIR)/in/$(1).gates.v \
	  '$(EQUIV_RTL_BOXES)' '$(strip $(CELL_LIBS))' $(TOOLS_THREADS)
	{ grep -E '^($(UNKNOWN_KINDS)) ' $(EQUIV_RTL_DIR)/in/$(1).findings | sed 's|$(dir $(2))||g'; \
	  grep -oE "[0-9]+'[bh][0-9a-fxz]*[xz][0-9a-fxz]*|\\\$$shiftx" $(EQUIV_RTL_DIR)/in/$(1).v; } \
	  | sort | uniq -c > $(EQUIV_RTL_DIR)/$(1).unknowns
endef

# The lowering fixes every unknown value of the text by one rule, so the
# golden holds no x and the pairing allows no don't-care. An unknown value
# that only the candidate holds would then pass by its fixed value. Both
# references must therefore hold the same unknowns: the findings, which name
# each kind once a module, and the x constants and shifts that can read
# past an end, counted by width.
equiv-rtl: $(RTL_LIST) $(EQUIV_RTL_GOLDEN_LIST)
	@test -n "$(EQUIV_RTL_GOLDEN_LIST)" || { echo "equiv-rtl: no EQUIV_RTL_GOLDEN_LIST given"; exit 1; }
	rm -rf $(EQUIV_RTL_DIR) && mkdir -p $(EQUIV_RTL_DIR)/in
	$(call equiv_rtl_side,golden,$(EQUIV_RTL_GOLDEN_LIST))
	$(call equiv_rtl_side,candidate,$(RTL_LIST))
	diff $(EQUIV_RTL_DIR)/golden.unknowns $(EQUIV_RTL_DIR)/candidate.unknowns \
	  || { echo "equiv-rtl: the unknown values of the two texts differ"; exit 1; }
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(CELL_LIBS))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|@THREADS@|$(TOOLS_THREADS)|" \
	    tools/eqcheck/rtl.yaml > $(EQUIV_RTL_DIR)/job.yaml
	cd $(EQUIV_RTL_DIR) && $(EQUIV_EXE) --config job.yaml

# ============================================================================
# Simulation
# ============================================================================

# The RTL instantiates kit cells (clock gates, clock muxes, the TCLK buffer),
# whose models come from the platform's RVT library files.
SIM_TOP        ?= tb_$(TOP)
SIM_FILES      ?= $(RTL_FILES) $(MACRO_MODELS) \
                  tb/tb_output_checks.sv tb/tb_kirtle_npa.sv
SIM_CELLS      := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIM_SEED       ?= 1
SIM_ARGS       ?=
CELL_MODELS    := $(SYNTH_DIR)/cell_models.v

# The testbench's macros, as design.json gives them to the sign-off build
SIM_DEFINES    ?= $(shell python3 -c 'import json; d = json.load(open("design.json"))["bench"].get("defines") or []; \
                    print(*(d if isinstance(d, list) else [f"{k}={v}" for k, v in d.items()]))')

sim:
	$(SIM_EXE) sim $(addprefix +define+,$(SIM_DEFINES)) $(SIM_FILES) $(foreach file,$(SIM_CELLS),-v $(file)) \
	  --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(TOOLS_THREADS) $(SIM_ARGS)

# Delay-free models of every standard cell of the three flavours, for
# simulations of a netlist. Clock gates get none and need a model of their own.
cell-models: $(CELL_MODELS)

$(CELL_MODELS):
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) models $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $@

# ============================================================================
# Own checks: four-state run and scan shift
# ============================================================================

CHECKS_DIR         ?= $(BUILD)/checks
MACRO_MODELS       := $(foreach macro,$(MACRO_NAMES),models/$(macro).sv)

.PHONY: four-state scan-shift

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL in its log.
# $(1) log, with the simulator's exit code beside it in .status
define bench_verdict
	@grep -E '^(run|summary|chain|ERROR)|BENCH' $(1) | tail -40
	@test "$$(cat $(1:.log=.status))" = 0 && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
	  || { echo "$(notdir $(basename $(1))): failed (exit $$(cat $(1:.log=.status))), see $(1)"; exit 1; }
endef

# ============================================================================
# Four-state run
# ============================================================================

# FOUR_STATE_RTL_DIR names a folder with a copy of the RTL, to try the bench
# on a changed design. The file list still comes from rtl/.
FOUR_STATE_DIR     := $(CHECKS_DIR)/four_state
FOUR_STATE_RTL_DIR ?= $(patsubst %/,%,$(dir $(RTL_LIST)))
FOUR_STATE_FILES    = $(patsubst $(dir $(RTL_LIST))%,$(FOUR_STATE_RTL_DIR)/%,$(RTL_FILES))
FOUR_STATE_LOG     := $(FOUR_STATE_DIR)/tb_four_state.log

# A flop left out of a reset can hide behind X-optimism, where an unknown
# condition takes the else branch. The bench therefore runs twice more with
# every register of the design starting two-state, once all 0 and once all 1.
FOUR_STATE_ZEROS   := $(FOUR_STATE_DIR)/tb_four_state_zeros.log
FOUR_STATE_ONES    := $(FOUR_STATE_DIR)/tb_four_state_ones.log

# $(1) log, $(2) further simulator options
define four_state_run
	$(SIM_EXE) sim $(FOUR_STATE_FILES) $(MACRO_MODELS) tb/tb_four_state.sv \
	  $(foreach file,$(SIM_CELLS),-v $(file)) --top tb_four_state \
	  --threads $(TOOLS_THREADS) $(2) > $(1) 2>&1; echo $$? > $(1:.log=.status)
endef

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_run,$(FOUR_STATE_LOG),)
	$(call four_state_run,$(FOUR_STATE_ZEROS),--two-state=0 --two-state-module $(TOP))
	$(call four_state_run,$(FOUR_STATE_ONES),--two-state=1 --two-state-module $(TOP))
	$(call bench_verdict,$(FOUR_STATE_LOG))
	$(call bench_verdict,$(FOUR_STATE_ZEROS))
	$(call bench_verdict,$(FOUR_STATE_ONES))

# ============================================================================
# Scan shift
# ============================================================================

# The layout netlist is read with delay-free models of the placed cells. The
# kit's RVT models are a library for what those lack (the clock gates).
# Taps and other cells without ports have no model and are left out.
SCAN_SHIFT_DIR     := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_NETLIST ?= $(BUILD)/flow/$(TOP)_placed.v
SCAN_CHAIN_LIST    ?= $(BUILD)/flow/scan_chains.txt
SCAN_SHIFT_LOG     := $(SCAN_SHIFT_DIR)/tb_scan_shift.log

scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAIN_LIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	awk -f scripts/scan_chain_taps.awk $(SCAN_CHAIN_LIST) > $(SCAN_SHIFT_DIR)/scan_chain_taps.svh
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$' $(SCAN_SHIFT_NETLIST) \
	  > $(SCAN_SHIFT_DIR)/netlist.v
	$(SIM_EXE) sim +define+SCAN_CHAIN_TAPS='"$(SCAN_SHIFT_DIR)/scan_chain_taps.svh"' \
	  $(SCAN_SHIFT_DIR)/netlist.v $(CELL_MODELS) \
	  $(MACRO_MODELS) tb/tb_scan_shift.sv -v tb/tb_icg_models.sv $(foreach file,$(SIM_CELLS),-v $(file)) -nospecify \
	  --top tb_scan_shift --threads $(TOOLS_THREADS) > $(SCAN_SHIFT_LOG) 2>&1; \
	  echo $$? > $(SCAN_SHIFT_LOG:.log=.status)
	$(call bench_verdict,$(SCAN_SHIFT_LOG))
