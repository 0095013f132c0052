# -----------------------------------------------------------------------------
# model.mk  Murphi protocol models and their fault runs
# -----------------------------------------------------------------------------

MURPHI_DIR    := model/murphi
MURPHI_BUILD  := $(BUILD)/model/murphi
MURPHI_LIMIT  := 300
RUMUR_FLAGS   := --threads $(THREADS) --deadlock-detection stuttering
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

LINK_FAULTS     := 1 2 3 4 5 6
PIPELINE_FAULTS := 1 2 3 4 5

.PHONY: model model-faults

# =============================================================================
# Models
# =============================================================================

model: $(MURPHI_BUILD)/link.log $(MURPHI_BUILD)/pipeline.log

# The log is kept only when the verifier reports no error.
$(MURPHI_BUILD)/%.log: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$*.c $<
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $@.run 2>&1 \
	  || { grep -v 'states explored in' $@.run | tail -n 60; exit 1; }
	grep -q 'No error found' $@.run
	grep -E 'cover|states, .* rules fired' $@.run
	mv $@.run $@

# =============================================================================
# Fault runs
# =============================================================================

# Each run sets one FAULT value and must end in an error trace.
define murphi_fault
	@mkdir -p $(@D)
	sed 's/^\(  FAULT *: \)0;/\1$(2);/' $(MURPHI_DIR)/$(1).m > $(@D)/$(1)_$(2).m
	grep -q '^  FAULT *: $(2);' $(@D)/$(1)_$(2).m
	rumur $(RUMUR_FLAGS) --output $(@D)/$(1)_$(2).c $(@D)/$(1)_$(2).m
	cc $(MURPHI_CFLAGS) -o $(@D)/$(1)_$(2) $(@D)/$(1)_$(2).c -lpthread
	if timeout $(MURPHI_LIMIT) $(@D)/$(1)_$(2) > $@.run 2>&1; then \
	  echo "fault $(2) of $(1) was not detected"; exit 1; \
	fi
	grep -A 2 'error trace for the error' $@.run | tail -n 1
	mv $@.run $@
endef

model-faults: $(LINK_FAULTS:%=$(MURPHI_BUILD)/faults/link_%.log) \
              $(PIPELINE_FAULTS:%=$(MURPHI_BUILD)/faults/pipeline_%.log)

$(MURPHI_BUILD)/faults/link_%.log: $(MURPHI_DIR)/link.m
	$(call murphi_fault,link,$*)

$(MURPHI_BUILD)/faults/pipeline_%.log: $(MURPHI_DIR)/pipeline.m
	$(call murphi_fault,pipeline,$*)
