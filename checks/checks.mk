# OWN CHECKS
# The targets that sign-off does not measure. Each check prints its figures,
# writes a one-line verdict to build/checks/NAME.txt and exits 1 on a miss,
# 2 when it cannot run.
SIGNOFF_OUT_gf_engine ?= build/signoff/gf_engine
SIGNOFF_OUT_pequin_ece ?= build/signoff/pequin_ece
SIGNOFF_OUT_gf_engine_b0 ?= build/signoff/gf_engine_b0
SIGNOFF_OUT_pequin_ece_b0 ?= build/signoff/pequin_ece_b0
CHECKS_OUT ?= build/checks
CHECK_CASES := tests/cases/checks
FLAT_TIMING_JOBS ?= 2

OWN_CHECKS := flat_timing flat_timing_b0 utilization slvt hold_buffers ir_sum reset_sim bench_faults

.PHONY: own_checks check_cases $(addprefix check_,$(OWN_CHECKS))

check_flat_timing:
	@rm -f $(CHECKS_OUT)/flat_timing.txt
	python3 checks/flat_timing.py --top $(SIGNOFF_OUT_pequin_ece) --engine $(SIGNOFF_OUT_gf_engine) \
	  --jobs $(FLAT_TIMING_JOBS) --work $(CHECKS_OUT)/flat_timing --verdict $(CHECKS_OUT)/flat_timing.txt

# The B0 revision: both levels' B0 netlists and parasitics, with the B0
# stepping's constraints read after the top's own.
check_flat_timing_b0:
	@rm -f $(CHECKS_OUT)/flat_timing_b0.txt
	python3 checks/flat_timing.py --top $(SIGNOFF_OUT_pequin_ece_b0) --engine $(SIGNOFF_OUT_gf_engine_b0) \
	  --sdc flow/constraints/pequin_ece.sdc eco/b0.sdc --name flat_timing_b0 \
	  --jobs $(FLAT_TIMING_JOBS) --work $(CHECKS_OUT)/flat_timing_b0 --verdict $(CHECKS_OUT)/flat_timing_b0.txt

check_utilization:
	@rm -f $(CHECKS_OUT)/utilization.txt
	python3 checks/utilization.py --top-netlist build/pequin_ece/synth.v --engine-netlist build/gf_engine/synth.v \
	  --top-layout $(SIGNOFF_OUT_pequin_ece) --engine-layout $(SIGNOFF_OUT_gf_engine) \
	  --verdict $(CHECKS_OUT)/utilization.txt

check_slvt:
	@rm -f $(CHECKS_OUT)/slvt.txt
	python3 checks/slvt.py --top $(SIGNOFF_OUT_pequin_ece) --engine $(SIGNOFF_OUT_gf_engine) \
	  --verdict $(CHECKS_OUT)/slvt.txt

check_hold_buffers:
	@rm -f $(CHECKS_OUT)/hold_buffers.txt
	python3 checks/hold_buffers.py --top $(SIGNOFF_OUT_pequin_ece) --engine $(SIGNOFF_OUT_gf_engine) \
	  --verdict $(CHECKS_OUT)/hold_buffers.txt

check_ir_sum:
	@rm -f $(CHECKS_OUT)/ir_sum.txt
	python3 checks/ir_sum.py --top $(SIGNOFF_OUT_pequin_ece) --engine $(SIGNOFF_OUT_gf_engine) \
	  --verdict $(CHECKS_OUT)/ir_sum.txt

check_reset_sim:
	@rm -f $(CHECKS_OUT)/reset_sim.txt
	python3 checks/reset_sim.py --work $(CHECKS_OUT)/reset_sim --verdict $(CHECKS_OUT)/reset_sim.txt

# Named one-line RTL faults, each of which a run of the register bench must
# catch. It needs only the sources, so continuous integration runs it too.
check_bench_faults:
	@rm -f $(CHECKS_OUT)/bench_faults.txt
	python3 checks/bench_faults.py --faults tests/cases/bench_faults.toml --work $(CHECKS_OUT)/bench_faults \
	  --verdict $(CHECKS_OUT)/bench_faults.txt

# Every check runs even after another has failed, and the verdicts are
# listed together at the end.
own_checks:
	@status=0; \
	for name in $(OWN_CHECKS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_$$name || status=1; done; \
	echo; \
	for name in $(OWN_CHECKS); do cat $(CHECKS_OUT)/$$name.txt 2>/dev/null || echo "ERROR $$name: no verdict"; done; \
	exit $$status

# HAND-OFF SDC
# Each mode and corner's hand-off SDC, read alone with the hand-off netlist
# and SPEF, against the flow's own constraints on the same layout. B0=1 takes
# the level's B0 revision.
HANDOFF_SDC_JOBS ?= 2
HANDOFF_REVISION = $(LEVEL)$(if $(filter 1,$(B0)),_b0)

.PHONY: check_handoff_sdc check_handoff_sdc_case

check_handoff_sdc:
	@rm -f $(CHECKS_OUT)/handoff_sdc_$(HANDOFF_REVISION).txt
	python3 checks/handoff_sdc.py --level $(LEVEL) $(if $(filter 1,$(B0)),--b0) --jobs $(HANDOFF_SDC_JOBS) \
	  --work $(CHECKS_OUT)/handoff_sdc --verdict $(CHECKS_OUT)/handoff_sdc_$(HANDOFF_REVISION).txt

# The case is the engine's functional SDC at SS with its input delays taken
# out. It is cut from the built file, because a copy would go stale with the
# next layout.
HANDOFF_SDC_CASE := $(CHECKS_OUT)/cases/handoff_sdc
check_handoff_sdc_case:
	@mkdir -p $(HANDOFF_SDC_CASE)
	grep -v '^set_input_delay' build/gf_engine/handoff/gf_engine_func_SS.sdc > $(HANDOFF_SDC_CASE)/gf_engine_func_SS.sdc
	@checks/expect_miss.sh handoff_sdc $(CHECKS_OUT)/cases/handoff_sdc.txt python3 checks/handoff_sdc.py \
	  --level gf_engine --sdc-dir $(HANDOFF_SDC_CASE) --modes func --corners SS --work $(HANDOFF_SDC_CASE)

# BAD INPUTS
# Each check must report a miss on its case. Flat timing reads the sign-off
# outputs of both levels with tighter constraints, at A0 and at B0.
CASE_flat_timing = python3 checks/flat_timing.py --top $(SIGNOFF_OUT_pequin_ece) --engine $(SIGNOFF_OUT_gf_engine) \
  --sdc $(CHECK_CASES)/flat_timing_tight.sdc --modes func --corners SS,FF --jobs $(FLAT_TIMING_JOBS) \
  --work $(CHECKS_OUT)/cases/flat_timing
CASE_flat_timing_b0 = python3 checks/flat_timing.py --top $(SIGNOFF_OUT_pequin_ece_b0) \
  --engine $(SIGNOFF_OUT_gf_engine_b0) --sdc $(CHECK_CASES)/flat_timing_b0_tight.sdc --name flat_timing_b0 --modes func --corners SS,FF \
  --jobs $(FLAT_TIMING_JOBS) --work $(CHECKS_OUT)/cases/flat_timing_b0
CASE_utilization = python3 checks/utilization.py --top-netlist build/pequin_ece/synth.v \
  --engine-netlist build/gf_engine/synth.v --top-layout $(CHECK_CASES)/utilization_top_short.def \
  --engine-layout $(CHECK_CASES)/utilization_engine.def
CASE_utilization_low = python3 checks/utilization.py --top-netlist build/pequin_ece/synth.v \
  --engine-netlist build/gf_engine/synth.v --top-layout $(CHECK_CASES)/utilization_top_long.def \
  --engine-layout $(CHECK_CASES)/utilization_engine.def
CASE_slvt = python3 checks/slvt.py --top $(CHECK_CASES)/netlist_top.v --engine $(CHECK_CASES)/netlist_engine_slvt.v
CASE_hold_buffers = python3 checks/hold_buffers.py --top $(CHECK_CASES)/netlist_top.v \
  --engine $(CHECK_CASES)/netlist_engine_hold.v
CASE_ir_sum = python3 checks/ir_sum.py --top $(CHECK_CASES)/ir_top --engine $(CHECK_CASES)/ir_engine
CASE_reset_sim = python3 checks/reset_sim.py --spec $(CHECK_CASES)/reset_one_cycle.rst \
  --work $(CHECKS_OUT)/cases/reset_sim
CASE_bench_faults = python3 checks/bench_faults.py --faults $(CHECK_CASES)/bench_faults_unseen.toml \
  --work $(CHECKS_OUT)/cases/bench_faults

check_cases:
	@mkdir -p $(CHECKS_OUT)/cases
	@status=0; \
	$(foreach name,$(OWN_CHECKS) utilization_low,checks/expect_miss.sh $(name) $(CHECKS_OUT)/cases/$(name).txt $(CASE_$(name)) || status=1;) \
	exit $$status
