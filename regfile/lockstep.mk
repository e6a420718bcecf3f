# ============================================================================
# lockstep.mk
# Lockstep bench of the derivative's memory wrappers
# ============================================================================

REGFILE_LOCKSTEP_DIR   := $(REGFILE_BUILD)/lockstep
REGFILE_LOCKSTEP_RTL   ?= $(REGFILE_SRC)/rtl
REGFILE_LOCKSTEP_SEED  ?= 1
REGFILE_LOCKSTEP_LOG   := $(REGFILE_LOCKSTEP_DIR)/tb_wrapper_lockstep.log

# Release 1.3's wrappers, renamed so that they stand beside the derivative's
REGFILE_LOCKSTEP_WRAPPERS := npa_regfile_64x64 npa_ram_128x64
REGFILE_LOCKSTEP_R13      := $(strip $(foreach wrapper,$(REGFILE_LOCKSTEP_WRAPPERS), \
                               $(REGFILE_LOCKSTEP_DIR)/$(wrapper)_r13.sv))

# What the bench adds to the derivative's RTL
REGFILE_LOCKSTEP_FILES := $(REGFILE_LOCKSTEP_R13) \
                          models/fakeregfile_64x64.sv models/fakeram7_128x64.sv \
                          models/fakeregfile_128x64.sv \
                          $(REGFILE_HOME)/tb_wrapper_lockstep.sv

.PHONY: regfile-lockstep

# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------
$(REGFILE_LOCKSTEP_DIR)/%_r13.sv: $(LP_STAMP)
	@mkdir -p $(@D)
	sed -e 's/\<$*\>/&_r13/g' $(LP_SRC)/rtl/$*.sv > $@
	@grep -q '^module $*_r13 ' $@ || { echo "regfile-lockstep: no module $* in $(LP_SRC)/rtl"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# REGFILE_LOCKSTEP_RTL names a folder with the derivative's wrappers, to try
# the bench on a changed copy.
regfile-lockstep: $(REGFILE_STAMP) $(LP_STAMP) $(REGFILE_LOCKSTEP_R13)
	@mkdir -p $(REGFILE_LOCKSTEP_DIR)
	$(MAKE) --no-print-directory sim SIM_TOP=tb_wrapper_lockstep SIM_SEED=$(REGFILE_LOCKSTEP_SEED) \
	  SIM_FILES="$(REGFILE_LOCKSTEP_FILES) $(addprefix $(REGFILE_LOCKSTEP_RTL)/,$(addsuffix .sv,$(REGFILE_LOCKSTEP_WRAPPERS)))" \
	  SIM_ARGS=+seed=$(REGFILE_LOCKSTEP_SEED) > $(REGFILE_LOCKSTEP_LOG) 2>&1; \
	  echo $$? > $(REGFILE_LOCKSTEP_LOG:.log=.status)
	@grep -m 5 '^MISS' $(REGFILE_LOCKSTEP_LOG) || true
	$(call bench_verdict,$(REGFILE_LOCKSTEP_LOG))
