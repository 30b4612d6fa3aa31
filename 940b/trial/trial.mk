# ID version 3 of the 940 ps base revision by metal only

# A trial on a copy of the revision's routed top, which shows that the version ties let a change
# of the metal layers alone set a new version. It is never released. Included after
# 940b/revision.mk, whose folders it names.
TRIAL = version3
TRIAL_HOME = $(BASE_HOME)/trial
TRIAL_SOURCES = $(TRIAL_HOME)/src
TRIAL_PATCHES = $(BASE_PATCHES) $(BASE)/trial/$(TRIAL).patch
TRIAL_START_DB = $(call base_final,mre_top)/6_final.odb
TRIAL_SIGNOFF = signoff/trial/mre_top_$(BASE)_$(TRIAL).toml
TRIAL_CHECKS ?= frozen

# the top's routing layers, as its layout settings give them
TRIAL_LAYERS = MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

.PHONY: patch-940b-trial synth-940b-trial route-940b-trial equiv-940b-trial-all signoff-940b-trial

# the revision's sources with the version-3 patch on top, in a copy of their own
patch-940b-trial: $(TRIAL_SOURCES)/applied
$(TRIAL_SOURCES)/applied: $(TRIAL_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)
	$(call copy_patched,$(TRIAL_SOURCES),$(TRIAL_PATCHES))

$(TRIAL_HOME)/mre_top.f: flow/mre_top/rtl.f $(TRIAL_SOURCES)/applied
	sed 's|^rtl/|$(TRIAL_SOURCES)/rtl/|' $< > $@

# The version-3 RTL synthesized as the revision's top was, for sign-off's equivalence check.
synth-940b-trial: $(TRIAL_HOME)/synth/mre_top.v
$(TRIAL_HOME)/synth/mre_top.v: export CORE_PERIOD = $(BASE_PERIOD)
$(TRIAL_HOME)/synth/mre_top.v: $(TRIAL_HOME)/mre_top.f $(BASE_HOME)/constraints/mre_top.sdc tools/synth.tcl \
    flow/common/dont_use.txt
	$(call synthesize_variant,mre_top,$<,$(BASE_HOME)/constraints/mre_top.sdc,$(TRIAL_HOME)/synth,$(BASE_FLAVOURS),$(PARTITIONS))

# The change on a copy of the routed top after its post-route stage. The revision's own database
# is only read.
route-940b-trial: $(TRIAL_HOME)/6_final.def
$(TRIAL_HOME)/6_final.def: $(TRIAL_START_DB) $(BASE)/trial/$(TRIAL).tcl
	mkdir -p $(TRIAL_HOME)
	cp $(TRIAL_START_DB) $(TRIAL_HOME)/start.odb
	$(call pnr_script,$(BASE)/trial/$(TRIAL).tcl,TRIAL_START_DB=$(TRIAL_HOME)/start.odb TRIAL_OUTPUT=$(TRIAL_HOME) \
	  $(TRIAL_LAYERS)) > $(TRIAL_HOME)/$(TRIAL).log 2>&1 || { tail -20 $(TRIAL_HOME)/$(TRIAL).log; exit 1; }
	grep '^version3: ' $(TRIAL_HOME)/$(TRIAL).log

# the trial's netlist against the version-3 RTL, and against the revision's own, which must fail
equiv-940b-trial-all: $(TRIAL_HOME)/6_final.def
	status=0; \
	$(MAKE) --no-print-directory equiv-940b-trial || status=1; \
	$(MAKE) --no-print-directory equiv-940b-trial-frozen || status=1; \
	exit $$status

# Sign-off's checks of the trial, TRIAL_CHECKS at a time, each group in its own folder
comma = ,
signoff-940b-trial: $(TRIAL_HOME)/6_final.def $(TRIAL_HOME)/synth/mre_top.v
	$(SIGNOFF) run $(TRIAL_SIGNOFF) --only $(TRIAL_CHECKS) --out $(TRIAL_HOME)/signoff_$(subst $(comma),_,$(TRIAL_CHECKS))
