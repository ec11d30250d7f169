LEVEL ?= gf_engine
FLOW_HOME ?= /opt/orfs/flow
export LEVEL FLOW_HOME
export QT_QPA_PLATFORM = offscreen

OUT := build/$(LEVEL)
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init
YOSYS := env TMPDIR=/tmp yosys

SETTINGS := flow/settings/common.tcl flow/settings/$(LEVEL).tcl
RTL := $(sort $(wildcard rtl/*.sv))

# The top places the engine from its abstract and reads its timing model.
ifeq ($(LEVEL),pequin_ece)
BLOCK_NETLISTS := build/gf_engine/synth.v
BLOCK_VIEWS := build/gf_engine/gf_engine.lef build/gf_engine/gf_engine_slow.lib build/gf_engine/gf_engine_fast.lib \
  build/gf_engine/reports/final_summary.txt
STITCH_INPUTS := build/gf_engine/reports/scan_chains.txt
endif
ROUTE_ITERATIONS ?= 64
GLOBAL_ROUTE_REPAIR ?= 1

# Every OpenROAD stage reads these, so each is an input of every stage.
SESSION := flow/load.tcl $(SETTINGS) flow/constraints/$(LEVEL).sdc /opt/signoff/sdc.tcl $(BLOCK_VIEWS)

.PHONY: signoff block_netlists synth floorplan scan pdn global_place stitch place cts global_route route route_extract eco eco_extract split split_extract swap finish gds abstract handoff check_floorplan ci ci_model ci_flow clean block_views

# SYNTHESIS
synth: block_netlists
	@$(STAGE) $(OUT)/synth.stamp $(OUT)/logs/synth.log \
	  $(RTL) $(BLOCK_NETLISTS) flow/synth.tcl $(SETTINGS) -- $(YOSYS) -c flow/synth.tcl

block_netlists:
ifeq ($(LEVEL),pequin_ece)
	@$(MAKE) --no-print-directory LEVEL=gf_engine synth
endif

# FLOORPLAN, SCAN AND POWER GRID
block_views:
ifeq ($(LEVEL),pequin_ece)
	@$(MAKE) --no-print-directory LEVEL=gf_engine abstract
endif

floorplan: synth block_views
	@$(STAGE) $(OUT)/floorplan.stamp $(OUT)/logs/floorplan.log \
	  $(OUT)/synth.v flow/floorplan.tcl $(SESSION) -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) $(OUT)/scan.stamp $(OUT)/logs/scan.log \
	  $(OUT)/floorplan.odb flow/scan.tcl $(SESSION) -- $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) $(OUT)/pdn.stamp $(OUT)/logs/pdn.log \
	  $(OUT)/scan.odb flow/pdn.tcl $(SESSION) -- $(OPENROAD) flow/pdn.tcl

# PLACEMENT
global_place: pdn
	@$(STAGE) $(OUT)/global_place.stamp $(OUT)/logs/global_place.log \
	  $(OUT)/pdn.odb flow/global_place.tcl flow/register_banks.tcl $(SESSION) -- $(OPENROAD) flow/global_place.tcl

stitch: global_place
	@$(STAGE) $(OUT)/stitch.stamp $(OUT)/logs/stitch.log \
	  $(OUT)/global_place.odb flow/stitch.tcl $(STITCH_INPUTS) $(SESSION) -- $(OPENROAD) flow/stitch.tcl

place: stitch
	@$(STAGE) $(OUT)/place.stamp $(OUT)/logs/place.log \
	  $(OUT)/stitch.odb flow/place.tcl $(SESSION) -- $(OPENROAD) flow/place.tcl

# CLOCK TREE AND GLOBAL ROUTE
cts: place
	@$(STAGE) $(OUT)/cts.stamp $(OUT)/logs/cts.log \
	  $(OUT)/place.odb flow/cts.tcl flow/clock_taps.tcl flow/corners.tcl $(SESSION) -- $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) $(OUT)/global_route.stamp $(OUT)/logs/global_route.log \
	  $(OUT)/cts.odb flow/global_route.tcl flow/clock_taps.tcl flow/routing_layers.tcl flow/corners.tcl flow/reports.tcl $(SESSION) -- \
	  env GLOBAL_ROUTE_REPAIR=$(GLOBAL_ROUTE_REPAIR) $(OPENROAD) flow/global_route.tcl

# DETAILED ROUTE AND FINISH
route: global_route
	@$(STAGE) $(OUT)/route.stamp $(OUT)/logs/route.log \
	  $(OUT)/global_route.odb flow/route.tcl flow/drc_markers.py flow/corners.tcl $(SESSION) -- env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/route.tcl

# The routed layout is extracted in a session of its own, since extraction
# strips the router's patches from the wires that the ECO keeps.
route_extract: route
	@$(STAGE) $(OUT)/route_extract.stamp $(OUT)/logs/route_extract.log \
	  $(OUT)/route.odb flow/extract.tcl flow/corners.tcl $(SESSION) -- env EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl

# The routed layout is repaired, and the touched nets routed again
# (flow/eco.tcl).
eco: route_extract
	@$(STAGE) $(OUT)/eco.stamp $(OUT)/logs/eco.log \
	  $(OUT)/route.odb $(OUT)/route.spef flow/eco.tcl flow/eco_nets.tcl flow/drc_markers.py flow/routing_layers.tcl flow/corners.tcl $(SESSION) -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco.tcl

eco_extract: eco
	@$(STAGE) $(OUT)/eco_extract.stamp $(OUT)/logs/eco_extract.log \
	  $(OUT)/eco.odb flow/extract.tcl flow/corners.tcl $(SESSION) -- env EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl

# Nets still over the slew limit on the ECO's extraction are split on their
# routes, and the touched nets routed again (flow/split.tcl). A layout with
# none goes on unchanged.
split: eco_extract
	@$(STAGE) $(OUT)/split.stamp $(OUT)/logs/split.log \
	  $(OUT)/eco.odb $(OUT)/eco.spef flow/split.tcl flow/split_nets.tcl flow/eco_nets.tcl flow/drc_markers.py flow/routing_layers.tcl flow/corners.tcl $(SESSION) -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/split.tcl

# The split layout is extracted. On that extraction the drivers of nets
# within 3% of the slew limit, and the cells of the setup paths within 2 ps
# of missing, take a faster threshold (flow/swap.tcl).
split_extract: split
	@$(STAGE) $(OUT)/split_extract.stamp $(OUT)/logs/split_extract.log \
	  $(OUT)/split.odb flow/extract.tcl flow/corners.tcl $(SESSION) -- env EXTRACT_STAGE=split $(OPENROAD) flow/extract.tcl

swap: split_extract
	@$(STAGE) $(OUT)/swap.stamp $(OUT)/logs/swap.log \
	  $(OUT)/split.odb $(OUT)/split.spef flow/swap.tcl flow/vt_swap.tcl flow/split_nets.tcl eco/timing.tcl flow/corners.tcl $(SESSION) -- $(OPENROAD) flow/swap.tcl

finish: swap
	@$(STAGE) $(OUT)/finish.stamp $(OUT)/logs/finish.log \
	  $(OUT)/swap.odb flow/finish.tcl flow/corners.tcl flow/reports.tcl $(SESSION) -- env FINISH_INPUT=swap $(OPENROAD) flow/finish.tcl

CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach name,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
ifeq ($(LEVEL),pequin_ece)
BLOCK_GDS := build/gf_engine/6_final.gds
endif

gds: finish
	@$(STAGE) $(OUT)/gds.stamp $(OUT)/logs/gds.log \
	  $(OUT)/6_final.def $(BLOCK_GDS) $(BLOCK_VIEWS) flow/stream.sh -- \
	  flow/stream.sh $(LEVEL) $(OUT)/6_final.def $(OUT)/6_final.gds \
	  $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(BLOCK_VIEWS)) -- $(CELL_GDS) $(BLOCK_GDS)

# BLOCK VIEWS
# Written from the routed block, one corner a session.
abstract: finish
	@for corner in SS TT FF; do \
	  $(STAGE) $(OUT)/abstract_$$corner.stamp $(OUT)/logs/abstract_$$corner.log \
	    $(OUT)/6_final.odb $(OUT)/6_final.spef flow/abstract.tcl $(SESSION) -- env VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# and corner.
HANDOFF := $(OUT)/handoff
handoff: gds abstract
	@mkdir -p $(HANDOFF)
	@for mode in func shift; do for corner in SS TT FF; do \
	  $(STAGE) $(OUT)/handoff_$${mode}_$$corner.stamp $(OUT)/logs/handoff_$${mode}_$$corner.log \
	    $(OUT)/6_final.odb $(OUT)/6_final.spef flow/handoff.tcl $(SESSION) -- \
	    env SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; \
	done; done
	cp $(OUT)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(OUT)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(OUT)/6_final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(OUT)/$(LEVEL).lef $(foreach view,slow typical fast,$(OUT)/$(LEVEL)_$(view).lib) $(HANDOFF)/
	@ls $(HANDOFF)

# CHECKS
CHECK_STAGE ?= place
export CHECK_STAGE
check_floorplan: $(CHECK_STAGE)
	$(OPENROAD) flow/check_floorplan.tcl

# OWN SIGN-OFF CHECKS
include checks/checks.mk
include checks/scan_shift.mk
include eco/eco.mk

# SIGN-OFF
# Both levels from their RTL to GDS and hand-off views, the sign-off command
# at each level, and the own checks. It takes hours and runs outside CI.
signoff:
	flow/signoff.sh

# CONTINUOUS INTEGRATION
# The model's tests, the bench and its mutants at both levels, the engine
# through global placement with the floorplan check, and the early sign-off
# of each level's constraints, and the named RTL faults against the register
# bench with that check's bad input. The groups run side by side.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci:
	@$(MAKE) --no-print-directory -j 5 ci_model ci_function_pequin_ece ci_function_gf_engine ci_flow ci_faults

ci_model:
	python3 -m pytest -q model/tests

ci_function_%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/ci_$*

ci_faults:
	@$(MAKE) --no-print-directory check_bench_faults
	@mkdir -p $(CHECKS_OUT)/cases
	@checks/expect_miss.sh bench_faults $(CHECKS_OUT)/cases/bench_faults.txt $(CASE_bench_faults)

ci_flow:
	@$(MAKE) --no-print-directory LEVEL=gf_engine check_floorplan CHECK_STAGE=stitch
	@$(MAKE) --no-print-directory LEVEL=pequin_ece synth
	signoff run signoff/gf_engine.toml --early build/gf_engine/global_place.odb --out build/signoff/ci_gf_engine_early
	signoff run signoff/pequin_ece.toml --early build/pequin_ece/synth.v --out build/signoff/ci_pequin_ece_early



clean:
	rm -rf build/gf_engine build/pequin_ece build/kit
