# Post-route timing stage of the 940 ps base revision's top

# Flat timing through the hierarchy missed by 4.3 ps on one path (run 016): from scan_in[58] at the
# top's west edge, through the top's port buffer, four repair buffers, a slew buffer in RVT and the
# lane's scan pin buffer, into lane 3's first chain flop behind the lane's own hold buffers. The
# top's sign-off reads that path on the lane's timing view, which times the lane's scan pin to the
# flop more kindly, and passes it. Its hold slack at FF is 138 ps in the flat design. With that
# path mended alone, the next of lane 3's scan inputs, scan_in[72], read +4.0 ps flat.
#
# The stage is the released revisions' timing ECO round (eco/round.tcl), read and not changed,
# run once on the top's routed database with the flow's own extraction at both corners and the
# partitions' views. Its focus is the paths from lane 3's two scan inputs with the least flat
# slack, which must gain BASE_ECO_GAIN ps on the views beyond their slack now: it swaps their RVT
# cells to LVT and then their LVT cells to SLVT, only where every pin keeps the round's hold guard
# at both corners, within 4% of the top's cells, and routes again only what changed. The
# partitions keep their layouts. Included from 940b/revision.mk, whose folders it names.
BASE_ECO = eco$(BASE)_1
BASE_ECO_HOME = $(BASE_HOME)/mre_top/results/asap7/mre_top/$(BASE_ECO)
BASE_ECO_FOCUS = scan_in[58] scan_in[72]
BASE_ECO_GAIN = 20

# the folder of a level's final database: the stage's at the top, the flow's at the partitions
base_final = $(if $(filter mre_top,$(1)),$(BASE_ECO_HOME),$(call base_results,$(1)))

base_view_libs = $(foreach level,$(PARTITIONS),$(abspath $(BASE_HOME)/$(level)/views/$(level)_$(1).lib))

# the top's thread count, for this stage alone
$(BASE_ECO_HOME)/6_final.odb: private FLOW_THREADS = $(FLOW_THREADS_mre_top)

.PHONY: eco-940b-mre_top
eco-940b-mre_top: $(BASE_ECO_HOME)/6_final.odb
$(BASE_ECO_HOME)/6_final.odb: $(call base_results,mre_top)/6_final.odb eco/round.tcl $(BASE)/eco.mk $(SEQ_LIBS) \
    $(BASE_PARTITION_VIEWS)
	rm -rf $(BASE_ECO_HOME)
	mkdir -p $(BASE_ECO_HOME) $(BASE_HOME)/mre_top/logs/asap7/mre_top/$(BASE_ECO)
	$(call pnr_script,eco/round.tcl,ECO_LEVEL=mre_top ECO_START_DB=$(call base_results,mre_top)/6_final.odb \
	  ECO_OUTPUT=$(BASE_ECO_HOME) CORE_PERIOD=$(BASE_PERIOD) \
	  ECO_SS_SPEF=$(call base_results,mre_top)/6_final.spef ECO_FF_SPEF=$(call base_results,mre_top)/6_final.spef \
	  ECO_MIN_LAYER=M2 ECO_MIN_CLOCK_LAYER=M4 ECO_MAX_LAYER=M7 ECO_LAYER_ADJUSTMENT=0.15 \
	  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FOCUS="$(foreach port,$(BASE_ECO_FOCUS),$(port) $(BASE_ECO_GAIN))" \
	  ECO_SETUP_REPAIR_ARGS="$(PNR_ECO_SETUP_REPAIR_ARGS)" ECO_HOLD_REPAIR_ARGS="$(PNR_ECO_HOLD_REPAIR_ARGS)" \
	  LIBERTY_COPIES=$(LIBERTY_COPIES) TIMER_TCL=$(PNR_SIGNOFF_TIMER_TCL) \
	  ECO_SLOW_VIEW_LIBS="$(call base_view_libs,slow)" ECO_FAST_VIEW_LIBS="$(call base_view_libs,fast)") \
	  > $(BASE_ECO_HOME)/round.log 2>&1 || { tail -20 $(BASE_ECO_HOME)/round.log; exit 1; }
	$(call base_orfs,mre_top,do-gds FLOW_VARIANT=$(BASE_ECO)) > $(BASE_ECO_HOME)/gds.log 2>&1 \
	  || { tail -20 $(BASE_ECO_HOME)/gds.log; exit 1; }
	cat $(BASE_ECO_HOME)/round.txt
