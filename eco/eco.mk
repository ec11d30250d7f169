# B0 TIMING ECO
# The B0 stepping's repairs on a copy of the level's final database. The
# revision's stages run the flow's own scripts through eco/session.tcl, which
# points them at build/LEVEL_b0 and adds the B0 constraints.
B0_OUT := build/$(LEVEL)_b0
B0_OPENROAD = env STAGE_SCRIPT=$(1) $(OPENROAD) eco/session.tcl

# The top reads the engine's B0 revision, whose views stand in
# build/gf_engine_b0 under the names of the A0 views.
B0_BLOCK_VIEWS := $(patsubst build/gf_engine/%,build/gf_engine_b0/%,$(BLOCK_VIEWS))
B0_BLOCK_GDS := $(patsubst build/gf_engine/%,build/gf_engine_b0/%,$(BLOCK_GDS))
B0_SESSION := eco/session.tcl eco/b0.sdc $(filter-out $(BLOCK_VIEWS),$(SESSION)) $(B0_BLOCK_VIEWS)

.PHONY: b0_block_views b0_start b0_netlist b0_eco b0_split b0_swap b0_finish b0_gds b0_abstract b0_handoff b0_checks b0_cases check_eco_moves check_b0_slvt check_b0_hold_buffers

b0_block_views:
ifeq ($(LEVEL),pequin_ece)
	@$(MAKE) --no-print-directory LEVEL=gf_engine b0_gds b0_abstract
endif

b0_start: finish b0_block_views
	@mkdir -p $(B0_OUT)
	@$(STAGE) $(B0_OUT)/start.stamp $(B0_OUT)/logs/start.log \
	  $(OUT)/6_final.odb $(OUT)/6_final.spef -- \
	  sh -c 'cp $(OUT)/6_final.odb $(B0_OUT)/start.odb && cp $(OUT)/6_final.spef $(B0_OUT)/start.spef'

b0_netlist: finish
	@$(STAGE) $(B0_OUT)/netlist.stamp $(B0_OUT)/logs/netlist.log \
	  $(OUT)/6_final.odb eco/netlist.tcl $(B0_SESSION) -- $(call B0_OPENROAD,eco/netlist.tcl)

b0_eco: b0_start
	@$(STAGE) $(B0_OUT)/eco.stamp $(B0_OUT)/logs/eco.log \
	  $(B0_OUT)/start.odb $(B0_OUT)/start.spef eco/eco.tcl eco/timing.tcl flow/vt_swap.tcl flow/eco_nets.tcl flow/drc_markers.py flow/routing_layers.tcl flow/corners.tcl $(B0_SESSION) -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(call B0_OPENROAD,eco/eco.tcl)

# Nets still over the slew limit on the routed extraction are split on
# their routes, and the touched nets routed again.
b0_split: b0_eco
	@$(STAGE) $(B0_OUT)/split.stamp $(B0_OUT)/logs/split.log \
	  $(B0_OUT)/routed.odb $(B0_OUT)/routed.spef eco/split.tcl eco/timing.tcl flow/vt_swap.tcl flow/split_nets.tcl flow/eco_nets.tcl flow/drc_markers.py flow/routing_layers.tcl flow/corners.tcl $(B0_SESSION) -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(call B0_OPENROAD,eco/split.tcl)

b0_swap: b0_split
	@$(STAGE) $(B0_OUT)/swap.stamp $(B0_OUT)/logs/swap.log \
	  $(B0_OUT)/split.odb $(B0_OUT)/swaps.txt eco/swap.tcl $(B0_SESSION) -- $(call B0_OPENROAD,eco/swap.tcl)

b0_finish: b0_swap
	@$(STAGE) $(B0_OUT)/finish.stamp $(B0_OUT)/logs/finish.log \
	  $(B0_OUT)/eco.odb flow/finish.tcl flow/corners.tcl flow/reports.tcl $(B0_SESSION) -- env FINISH_INPUT=eco $(call B0_OPENROAD,flow/finish.tcl)

b0_gds: b0_finish
	@$(STAGE) $(B0_OUT)/gds.stamp $(B0_OUT)/logs/gds.log \
	  $(B0_OUT)/6_final.def $(B0_BLOCK_GDS) $(B0_BLOCK_VIEWS) flow/stream.sh -- \
	  flow/stream.sh $(LEVEL) $(B0_OUT)/6_final.def $(B0_OUT)/6_final.gds \
	  $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(B0_BLOCK_VIEWS)) -- $(CELL_GDS) $(B0_BLOCK_GDS)

b0_abstract: b0_finish
	@for corner in SS TT FF; do \
	  $(STAGE) $(B0_OUT)/abstract_$$corner.stamp $(B0_OUT)/logs/abstract_$$corner.log \
	    $(B0_OUT)/6_final.odb $(B0_OUT)/6_final.spef flow/abstract.tcl $(B0_SESSION) -- \
	    env VIEW_CORNER=$$corner $(call B0_OPENROAD,flow/abstract.tcl) || exit 1; \
	done

B0_HANDOFF := $(B0_OUT)/handoff
b0_handoff: b0_gds b0_abstract b0_netlist
	@mkdir -p $(B0_HANDOFF)
	@for mode in func shift; do for corner in SS TT FF; do \
	  $(STAGE) $(B0_OUT)/handoff_$${mode}_$$corner.stamp $(B0_OUT)/logs/handoff_$${mode}_$$corner.log \
	    $(B0_OUT)/6_final.odb $(B0_OUT)/6_final.spef flow/handoff.tcl $(B0_SESSION) -- \
	    env SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner $(call B0_OPENROAD,flow/handoff.tcl) || exit 1; \
	done; done
	cp $(B0_OUT)/6_final.gds $(B0_HANDOFF)/$(LEVEL).gds
	cp $(B0_OUT)/6_final.v $(B0_HANDOFF)/$(LEVEL).v
	cp $(B0_OUT)/6_final.spef $(B0_HANDOFF)/$(LEVEL).spef
	cp $(B0_OUT)/$(LEVEL).lef $(foreach view,slow typical fast,$(B0_OUT)/$(LEVEL)_$(view).lib) $(B0_HANDOFF)/
	@ls $(B0_HANDOFF)

# OWN CHECKS OF THE REVISION
# Instances moved against the level's final layout, at most 3%, and the
# SLVT share and hold-buffer area, read from the B0 sign-off runs' netlists:
# the engine's alone, or the top's with its four B0 engines.
B0_SIGNOFF_OUT ?= build/signoff/$(LEVEL)_b0
B0_CHECKS := eco_moves b0_slvt b0_hold_buffers
ifeq ($(LEVEL),pequin_ece)
B0_CENSUS := --top $(B0_SIGNOFF_OUT) --engine build/signoff/gf_engine_b0
else
B0_CENSUS := --engine $(B0_SIGNOFF_OUT)
endif

check_eco_moves:
	@rm -f $(CHECKS_OUT)/eco_moves_$(LEVEL).txt
	python3 checks/eco_moves.py --start $(OUT)/6_final.def --final $(B0_OUT)/6_final.def \
	  --verdict $(CHECKS_OUT)/eco_moves_$(LEVEL).txt

check_b0_slvt:
	@rm -f $(CHECKS_OUT)/b0_slvt_$(LEVEL).txt
	python3 checks/slvt.py $(B0_CENSUS) --verdict $(CHECKS_OUT)/b0_slvt_$(LEVEL).txt

check_b0_hold_buffers:
	@rm -f $(CHECKS_OUT)/b0_hold_buffers_$(LEVEL).txt
	python3 checks/hold_buffers.py $(B0_CENSUS) --verdict $(CHECKS_OUT)/b0_hold_buffers_$(LEVEL).txt

b0_checks:
	@status=0; \
	for name in $(B0_CHECKS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_$$name || status=1; done; \
	echo; \
	for name in $(B0_CHECKS); do cat $(CHECKS_OUT)/$${name}_$(LEVEL).txt 2>/dev/null || echo "ERROR $$name: no verdict"; done; \
	exit $$status

# BAD INPUTS
# The engine-alone forms of the SLVT and hold-buffer checks take the
# engine's cases of the own checks.
b0_cases:
	@mkdir -p $(CHECKS_OUT)/cases
	@status=0; \
	checks/expect_miss.sh eco_moves $(CHECKS_OUT)/cases/eco_moves.txt python3 checks/eco_moves.py \
	  --start $(CHECK_CASES)/eco_moves_start.def --final $(CHECK_CASES)/eco_moves_final.def || status=1; \
	checks/expect_miss.sh b0_slvt $(CHECKS_OUT)/cases/b0_slvt.txt python3 checks/slvt.py \
	  --engine $(CHECK_CASES)/netlist_engine_slvt.v || status=1; \
	checks/expect_miss.sh b0_hold_buffers $(CHECKS_OUT)/cases/b0_hold_buffers.txt python3 checks/hold_buffers.py \
	  --engine $(CHECK_CASES)/netlist_engine_hold.v || status=1; \
	exit $$status
