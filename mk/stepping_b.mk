# ----------------------------------------------------------------------------
# stepping_b.mk : B stepping ECO, sign-off, checks and hand-off
# ----------------------------------------------------------------------------

GROUP_B   := build/rdx_group_b
TOP_B     := build/agate_rdx_b
B_SOURCES := build/stepping_b/sources
B_ROOT    := build/stepping_b/root
B_STEPS   ?= flow/lib/eco_clock_resize.tcl
# The top's B ECO has the partition's step. A step that also ran the
# thirteenth A round's slow-net rule at B's limit (run t16's trial B) moved
# 20 clock buffers and 3.02% of the cells, which the freeze forbids; it was
# not kept (runs/t16.rst).
# The slew repair after the hold cells splits register outputs and speeds up
# their scan legs, and the ECO session reads a split net with its old wire:
# such legs ended 5 to 10 ps under the session's figure in run g24, the other
# endpoints of run g23 within 4.1 ps. With 10 ps, hold at FF ended at +8.9 ps.
# At 20 ps the session placed 4,544 delay cells, about 13% of the cell area
# against the 10% limit.
B_HOLD_MARGIN ?= 10
B_PATCHES := $(sort $(wildcard eco/*.patch))
B_CHECKS  := check-group-b check-top-b scan-shift-group-b scan-shift-top-b scan-proof-b flat-timing-b clock-report-b \
             layout-metrics-b ir-sum-b

.PHONY: b-sources eco-group-b final-group-b views-group-b eco-top-b final-top-b views-top-b \
        eco2-top-b eco3-top-b eco4-top-b eco5-top-b eco6-top-b signoff-group-b signoff-top-b signoff-b $(B_CHECKS) scan-proof-b partition-hold-gap stepping-b-selftest handoff handoff-a handoff-b \
        handoff-group-a handoff-top-a handoff-group-b handoff-top-b

# ================================================================ sources
# RTL and test changes of the B stepping stand as patches in eco/, applied
# to a copy. Without a patch the copy equals rtl/, tb/ and tests/.
b-sources:
	@mkdir -p $(B_SOURCES)
	@$(STAGE) --name $(B_SOURCES)/copy --log $(B_SOURCES)/copy.log \
	    --inputs $(shell find rtl tb tests -type f) $(B_PATCHES) \
	    --outputs $(B_SOURCES)/rtl $(B_SOURCES)/tb $(B_SOURCES)/tests \
	    -- sh -c 'rm -rf $(B_SOURCES)/rtl $(B_SOURCES)/tb $(B_SOURCES)/tests && cp -r rtl tb tests $(B_SOURCES)/ && \
	              for patch in $(B_PATCHES); do patch -p1 -d $(B_SOURCES) < $$patch || exit 1; done'
	@echo "b-sources: $(words $(B_PATCHES)) patches applied to $(B_SOURCES)"

# ================================================================ partition rdx_group, B
# The ECO starts from a copy of A's routed database, and the start of the
# frozen comparison is a copy of A's final one, so that A can be rebuilt
# without moving B's reference.
GROUP_B_RUN := --settings BLOCK=rdx_group OUT=$(GROUP_B) THREADS=$(THREADS)

eco-group-b: route-group final-group b-sources
	@mkdir -p $(GROUP_B)/from_a
	@cmp -s $(GROUP)/6_route.odb $(GROUP_B)/6_route.odb || cp $(GROUP)/6_route.odb $(GROUP_B)/6_route.odb
	@cmp -s $(GROUP)/1_synth.v $(GROUP_B)/1_synth.v || cp $(GROUP)/1_synth.v $(GROUP_B)/1_synth.v
	@cmp -s $(GROUP)/6_final.odb $(GROUP_B)/from_a/6_final.odb || cp $(GROUP)/6_final.odb $(GROUP_B)/from_a/6_final.odb
	@$(STAGE) --name $(GROUP_B)/eco_pre --log $(GROUP_B)/logs/6_eco_pre.log \
	    --inputs $(GROUP_B)/6_route.odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl flow/rdx_group/clock.tcl \
	             flow/rdx_group/func_b.sdc \
	    --outputs $(GROUP_B)/6_eco_pre.spef $(GROUP_B_RUN) \
	    ECO_VARIANT=b ECO_FROM=6_route ECO_STAGE=6_eco ECO_PHASE=parasitics \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl
	@$(STAGE) --name $(GROUP_B)/eco --log $(GROUP_B)/logs/6_eco.log \
	    --inputs $(GROUP_B)/6_route.odb $(GROUP_B)/6_eco_pre.spef $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl \
	             flow/rdx_group/clock.tcl flow/rdx_group/func_b.sdc flow/rdx_group/shift_b.sdc $(B_STEPS) \
	             $(B_SOURCES)/copy.hash \
	    --outputs $(GROUP_B)/6_eco.odb $(GROUP_B_RUN) \
	    ECO_VARIANT=b ECO_STEPS=$(B_STEPS) ECO_FROM=6_route ECO_STAGE=6_eco ECO_HOLD_MARGIN=$(B_HOLD_MARGIN) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

final-group-b: eco-group-b
	@$(STAGE) --name $(GROUP_B)/final --log $(GROUP_B)/logs/6_final.log \
	    --inputs $(GROUP_B)/6_eco.odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_finish.tcl \
	    --outputs $(GROUP_B)/6_final.odb $(GROUP_B)/6_final.gds $(GROUP_B)/6_final.spef \
	    $(GROUP_B_RUN) FINISH_FROM=6_eco \
	    -- $(OPENROAD) flow/lib/stage_finish.tcl

views-group-b: final-group-b
	@for corner in SS TT FF; do \
	  $(STAGE) --name $(GROUP_B)/views_$$corner --log $(GROUP_B)/logs/7_views_$$corner.log \
	    --inputs $(GROUP_B)/6_final.odb $(GROUP_B)/6_final.spef $(GROUP_LIB) flow/lib/stage_views.tcl \
	    --outputs $(GROUP_B)/abstract/rdx_group_$$corner.lib $(GROUP_B)/views/rdx_group_$$corner.spef \
	    $(GROUP_B_RUN) CORNER=$$corner \
	    -- $(OPENROAD) flow/lib/stage_views.tcl || exit 1; \
	done

# ================================================================ top agate_rdx, B
# The flow reads a block's views from build/<block>/, so the top's B stages
# run in a root of their own, where build/rdx_group is the partition's B
# folder and build/agate_rdx the top's. The top's B is thereby built on the
# partition's B views.
TOP_B_RUN     := --settings BLOCK=agate_rdx OUT=build/agate_rdx THREADS=$(THREADS_TOP)
TOP_B_LIB     := flow/lib/platform.tcl flow/lib/common.tcl flow/agate_rdx/config.tcl \
                 flow/agate_rdx/setup.tcl flow/agate_rdx/func.sdc
GROUP_B_VIEWS := $(GROUP_B)/abstract/rdx_group.lef $(GROUP_B)/abstract/rdx_group_SS.lib \
                 $(GROUP_B)/abstract/rdx_group_TT.lib $(GROUP_B)/abstract/rdx_group_FF.lib

$(B_ROOT)/build:
	@mkdir -p $(B_ROOT)/build $(TOP_B)
	@ln -sfn $(CURDIR)/flow $(B_ROOT)/flow
	@ln -sfn $(CURDIR)/$(GROUP_B) $(B_ROOT)/build/rdx_group
	@ln -sfn $(CURDIR)/$(TOP_B) $(B_ROOT)/build/agate_rdx

# The top's B ECO runs in five rounds of three steps. Six sessions, one a mode
# and corner, time the round's input on its extraction and list every
# endpoint's hold and setup slack and every pin over 90 ps of slew. One
# session at SS then repairs from those lists: hold where a corner reads an
# endpoint under B_HOLD_MARGIN and either below zero or worse than the first
# round's reading, then slew over 104 ps, with every unchanged cell locked.
# It routes the changed nets, and a third session extracts the result for
# the next round. The first round reads the ECO input's extraction.
B_STAGE     := flow/agate_rdx/stage_eco_b.tcl
B_TOP_FILES := $(GROUP_B_VIEWS) $(TOP_B_LIB) $(B_STAGE) flow/agate_rdx/clock.tcl \
               flow/agate_rdx/func_b.sdc flow/agate_rdx/shift_b.sdc flow/agate_rdx/shift.sdc
B_LISTS     := b
B_MEASURES  := $(foreach mode,func_b shift_b,$(foreach corner,SS TT FF,$(mode)_$(corner)))
B_HOLD_MARGIN_TOP ?= 3.0

# $(call b_top_round,FROM,SPEF,STAGE,LISTS)
define b_top_round
	@$(STAGE) --name $(TOP_B)/$(3)_measure --log $(TOP_B)/logs/$(3)_measure.log \
	    --inputs $(TOP_B)/$(1).odb $(TOP_B)/$(2).spef $(B_TOP_FILES) \
	    --outputs $(foreach m,$(B_MEASURES),$(TOP_B)/$(B_LISTS)/$(4)/$(m).endpoints) \
	    --settings BLOCK=agate_rdx OUT=build/agate_rdx THREADS=2 ECO_PHASE=measure ECO_FROM=$(1) \
	               ECO_SPEF=build/agate_rdx/$(2).spef ECO_LISTS=build/agate_rdx/$(B_LISTS)/$(4) \
	               ECO_HOLD_MARGIN=$(B_HOLD_MARGIN_TOP) \
	    -- env -C $(B_ROOT) sh -c 'status=0; pids=""; \
	         for mode in func_b shift_b; do for corner in SS TT FF; do \
	           CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) $(B_STAGE) \
	             > build/agate_rdx/logs/$(3)_measure_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	         done; done; \
	         for pid in $$pids; do wait $$pid || status=1; done; \
	         grep -h "^eco_b: .* \(hold\|setup\):" build/agate_rdx/logs/$(3)_measure_*.log; exit $$status'
	@$(STAGE) --name $(TOP_B)/$(3) --log $(TOP_B)/logs/$(3).log \
	    --inputs $(TOP_B)/$(1).odb $(TOP_B)/$(2).spef $(TOP_B)/6_route.odb $(B_TOP_FILES) \
	             $(foreach m,$(B_MEASURES),$(TOP_B)/$(B_LISTS)/$(4)/$(m).endpoints $(TOP_B)/$(B_LISTS)/r1/$(m).endpoints) \
	    --outputs $(TOP_B)/$(3).odb $(TOP_B_RUN) CORNER=SS ECO_MODE=func_b ECO_PHASE=apply ECO_FROM=$(1) \
	              ECO_STAGE=$(3) ECO_SPEF=build/agate_rdx/$(2).spef ECO_LISTS=build/agate_rdx/$(B_LISTS)/$(4) \
	              ECO_BASE=build/agate_rdx/$(B_LISTS)/r1 ECO_REFERENCE=6_route ECO_HOLD_MARGIN=$(B_HOLD_MARGIN_TOP) \
	    -- env -C $(B_ROOT) $(OPENROAD) $(B_STAGE)
	@$(STAGE) --name $(TOP_B)/$(3)_parasitics --log $(TOP_B)/logs/$(3)_parasitics.log \
	    --inputs $(TOP_B)/$(3).odb $(B_TOP_FILES) \
	    --outputs $(TOP_B)/$(3).spef $(TOP_B_RUN) ECO_PHASE=parasitics ECO_FROM=$(3) \
	              ECO_SPEF=build/agate_rdx/$(3).spef \
	    -- env -C $(B_ROOT) $(OPENROAD) $(B_STAGE)
endef

eco-top-b: post8-top final-top views-group-b b-sources | $(B_ROOT)/build
	@mkdir -p $(TOP_B)/from_a
	@cmp -s $(TOP)/6_post8.odb $(TOP_B)/6_route.odb || cp $(TOP)/6_post8.odb $(TOP_B)/6_route.odb
	@cmp -s $(TOP)/1_synth.v $(TOP_B)/1_synth.v || cp $(TOP)/1_synth.v $(TOP_B)/1_synth.v
	@cmp -s $(TOP)/6_final.odb $(TOP_B)/from_a/6_final.odb || cp $(TOP)/6_final.odb $(TOP_B)/from_a/6_final.odb
	@$(STAGE) --name $(TOP_B)/eco_pre --log $(TOP_B)/logs/6_eco_pre.log \
	    --inputs $(TOP_B)/6_route.odb $(GROUP_B_VIEWS) $(TOP_B_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl \
	             flow/agate_rdx/clock.tcl flow/agate_rdx/func_b.sdc \
	    --outputs $(TOP_B)/6_eco_pre.spef $(TOP_B_RUN) \
	    ECO_VARIANT=b ECO_FROM=6_route ECO_STAGE=6_eco ECO_PHASE=parasitics \
	    -- env -C $(B_ROOT) $(OPENROAD) flow/lib/stage_eco.tcl
	$(call b_top_round,6_route,6_eco_pre,6_eco,r1)

eco2-top-b: eco-top-b
	$(call b_top_round,6_eco,6_eco,6_eco2,r2)

eco3-top-b: eco2-top-b
	$(call b_top_round,6_eco2,6_eco2,6_eco3,r3)

eco4-top-b: eco3-top-b
	$(call b_top_round,6_eco3,6_eco3,6_eco4,r4)

eco5-top-b: eco4-top-b
	$(call b_top_round,6_eco4,6_eco4,6_eco5,r5)

# After the fifth round, the nets that the rounds leave for their setup
# guard are moved up to M6 and M7 without a cell change
# (stage_promote_b.tcl). The sixth lists time the fifth round's result.
B_PROMOTE := flow/agate_rdx/stage_promote_b.tcl

eco6-top-b: eco5-top-b
	@$(STAGE) --name $(TOP_B)/6_eco6_measure --log $(TOP_B)/logs/6_eco6_measure.log \
	    --inputs $(TOP_B)/6_eco5.odb $(TOP_B)/6_eco5.spef $(B_TOP_FILES) \
	    --outputs $(foreach m,$(B_MEASURES),$(TOP_B)/$(B_LISTS)/r6/$(m).endpoints $(TOP_B)/$(B_LISTS)/r6/$(m).slew) \
	    --settings BLOCK=agate_rdx OUT=build/agate_rdx THREADS=2 ECO_PHASE=measure ECO_FROM=6_eco5 \
	               ECO_SPEF=build/agate_rdx/6_eco5.spef ECO_LISTS=build/agate_rdx/$(B_LISTS)/r6 \
	               ECO_HOLD_MARGIN=$(B_HOLD_MARGIN_TOP) \
	    -- env -C $(B_ROOT) sh -c 'status=0; pids=""; \
	         for mode in func_b shift_b; do for corner in SS TT FF; do \
	           CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) $(B_STAGE) \
	             > build/agate_rdx/logs/6_eco6_measure_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	         done; done; \
	         for pid in $$pids; do wait $$pid || status=1; done; \
	         grep -h "^eco_b: .* \(hold\|setup\):" build/agate_rdx/logs/6_eco6_measure_*.log; exit $$status'
	@$(STAGE) --name $(TOP_B)/6_eco6 --log $(TOP_B)/logs/6_eco6.log \
	    --inputs $(TOP_B)/6_eco5.odb $(B_PROMOTE) $(TOP_B_LIB) $(GROUP_B_VIEWS) flow/agate_rdx/clock.tcl \
	             $(foreach m,$(B_MEASURES),$(TOP_B)/$(B_LISTS)/r6/$(m).slew) \
	    --outputs $(TOP_B)/6_eco6.odb $(TOP_B_RUN) ECO_FROM=6_eco5 ECO_STAGE=6_eco6 \
	              ECO_LISTS=build/agate_rdx/$(B_LISTS)/r6 \
	    -- env -C $(B_ROOT) $(OPENROAD) $(B_PROMOTE)

final-top-b: eco6-top-b
	@$(STAGE) --name $(TOP_B)/final --log $(TOP_B)/logs/6_final.log \
	    --inputs $(TOP_B)/6_eco6.odb $(GROUP_B_VIEWS) $(GROUP_B)/6_final.gds $(TOP_B_LIB) $(BACK_LIB) \
	             flow/lib/stage_finish.tcl \
	    --outputs $(TOP_B)/6_final.odb $(TOP_B)/6_final.gds $(TOP_B)/6_final.spef $(TOP_B_RUN) FINISH_FROM=6_eco6 \
	    -- env -C $(B_ROOT) $(OPENROAD) flow/lib/stage_finish.tcl

views-top-b: final-top-b
	@for corner in SS TT FF; do \
	  $(STAGE) --name $(TOP_B)/views_$$corner --log $(TOP_B)/logs/7_views_$$corner.log \
	    --inputs $(TOP_B)/6_final.odb $(TOP_B)/6_final.spef $(GROUP_B_VIEWS) $(TOP_B_LIB) flow/lib/stage_views.tcl \
	    --outputs $(TOP_B)/abstract/agate_rdx_$$corner.lib $(TOP_B)/views/agate_rdx_$$corner.spef \
	    $(TOP_B_RUN) CORNER=$$corner \
	    -- env -C $(B_ROOT) $(OPENROAD) flow/lib/stage_views.tcl || exit 1; \
	done

# ================================================================ sign-off run, B
signoff-group-b: views-group-b
	@mkdir -p build/signoff
	@echo "signoff-group-b: sign-off run started $$(date -u '+%F %T') UTC"
	@signoff run signoff/rdx_group_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rdx_group_b; \
	echo $$? > build/signoff/rdx_group_b.status; \
	echo "signoff-group-b: sign-off run ended $$(date -u '+%F %T') UTC, exit $$(cat build/signoff/rdx_group_b.status)"

# The top's run reads the partition's B run for the levels check. make
# signoff starts it only once the A top's run has ended (memory).
signoff-top-b: views-top-b signoff-group-b
	@echo "signoff-top-b: sign-off run started $$(date -u '+%F %T') UTC"
	@signoff run signoff/agate_rdx_b.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) --out build/signoff/agate_rdx_b; \
	echo $$? > build/signoff/agate_rdx_b.status; \
	echo "signoff-top-b: sign-off run ended $$(date -u '+%F %T') UTC, exit $$(cat build/signoff/agate_rdx_b.status)"

signoff-b: signoff-group-b signoff-top-b
	@$(MAKE) --no-print-directory signoff-b-checks

# The B verdicts and project checks, once both B runs have ended.
signoff-b-checks:
	@status=0; \
	for level in rdx_group_b agate_rdx_b; do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || { echo "signoff-b: $$level exited $$(cat build/signoff/$$level.status)"; status=1; }; \
	done; \
	for check in $(B_CHECKS); do \
	  echo "signoff-b: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff-b: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ================================================================ project checks, B
# Each reads the B layouts and the B sign-off runs, with the B SDCs.
CHECK_B = $(CHECK_BUILD)/b

check-group-b:
	@$(CHECK_OPENROAD) scripts/stepping_check.py --level rdx_group --start $(GROUP_B)/from_a/6_final.odb \
	    --eco $(GROUP_B)/6_final.odb --sdc flow/rdx_group/func_b.sdc flow/rdx_group/shift_b.sdc \
	    --out $(CHECK_B)/stepping/rdx_group --timeout $(CHECK_TIMEOUT)

check-top-b:
	@$(CHECK_OPENROAD) scripts/stepping_check.py --level agate_rdx --start $(TOP_B)/from_a/6_final.odb \
	    --eco $(TOP_B)/6_final.odb --sdc flow/agate_rdx/func_b.sdc flow/agate_rdx/shift_b.sdc \
	    --out $(CHECK_B)/stepping/agate_rdx --timeout $(CHECK_TIMEOUT)

scan-shift-group-b:
	@$(MAKE) --no-print-directory scan-shift-group CHECK_BUILD=$(CHECK_B) \
	    CHECK_GROUP_NETLIST=$(CHECK_SIGNOFF)/rdx_group_b/layout/final.v

scan-shift-top-b:
	@$(MAKE) --no-print-directory scan-shift-top CHECK_BUILD=$(CHECK_B) \
	    CHECK_GROUP_NETLIST=$(CHECK_SIGNOFF)/rdx_group_b/layout/final.v \
	    CHECK_TOP_NETLIST=$(CHECK_SIGNOFF)/agate_rdx_b/layout/final.v

# Scan port cones of the B netlists in func.
scan-proof-b:
	@$(MAKE) --no-print-directory scan-proof CHECK_BUILD=$(CHECK_B) \
	    CHECK_GROUP_NETLIST=$(CHECK_SIGNOFF)/rdx_group_b/layout/final.v \
	    CHECK_TOP_NETLIST=$(CHECK_SIGNOFF)/agate_rdx_b/layout/final.v

# Setup at SS, hold at SS and FF, one session a mode and corner.
flat-timing-b:
	@mkdir -p $(CHECK_B)/flat_timing
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(CHECK_B)/flat_timing/$${mode}_$${corner}.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECK_B)/flat_timing FLAT_SDC=flow/agate_rdx/$${mode}_b.sdc \
	  FLAT_TOP_NETLIST=$(CHECK_SIGNOFF)/agate_rdx_b/layout/final.v \
	  FLAT_TOP_SPEF=$(CHECK_SIGNOFF)/agate_rdx_b/parasitics/$$corner.spef \
	  FLAT_BLOCK_NETLIST=$(CHECK_SIGNOFF)/rdx_group_b/layout/final.v \
	  FLAT_BLOCK_SPEF=$(CHECK_SIGNOFF)/rdx_group_b/parasitics/$$corner.spef \
	    $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1; result=$$?; \
	  [ $$result -eq 0 ] || status=1; \
	  [ $$result -ne 124 ] || echo "flat_timing $$mode $$corner: timed out after $(CHECK_TIMEOUT) s"; \
	  grep -E '^(flat_|note:|Error)' $$log || echo "flat_timing $$mode $$corner: no result, see $$log"; \
	done; done; \
	exit $$status

# Hold at FF through the partitions' views against flat timing, on each
# stepping's sign-off runs, with B's constraints. The B top's ECO reads
# paths from a partition the worst gap worse than their views.
partition-hold-gap:
	@mkdir -p $(CHECK_B)/partition_hold_gap
	@status=0; \
	for stepping in a b; do \
	  suffix=$$([ $$stepping = b ] && echo _b); \
	  for reading in views flat; do \
	    GAP_READING=$$reading GAP_MODE=func GAP_CORNER=FF GAP_SDC=flow/agate_rdx/func_b.sdc \
	    GAP_TOP_NETLIST=$(CHECK_SIGNOFF)/agate_rdx$$suffix/layout/final.v \
	    GAP_TOP_SPEF=$(CHECK_SIGNOFF)/agate_rdx$$suffix/parasitics/FF.spef \
	    GAP_BLOCK_NETLIST=$(CHECK_SIGNOFF)/rdx_group$$suffix/layout/final.v \
	    GAP_BLOCK_SPEF=$(CHECK_SIGNOFF)/rdx_group$$suffix/parasitics/FF.spef \
	    GAP_BLOCK_VIEW=build/rdx_group$$suffix/abstract/rdx_group_FF.lib \
	    GAP_OUT=$(CHECK_B)/partition_hold_gap/$$stepping \
	      $(CHECK_STA) scripts/partition_hold_gap.tcl > $(CHECK_B)/partition_hold_gap/$${stepping}_$$reading.log 2>&1 || \
	      { echo "partition_hold_gap: $$stepping $$reading failed, see $(CHECK_B)/partition_hold_gap/$${stepping}_$$reading.log"; status=1; }; \
	  done; \
	  echo "stepping $$stepping:"; \
	  $(PYTHON) scripts/partition_hold_gap.py --views $(CHECK_B)/partition_hold_gap/$$stepping/views_func_FF.txt \
	      --flat $(CHECK_B)/partition_hold_gap/$$stepping/flat_func_FF.txt || status=1; \
	done; \
	exit $$status

clock-report-b:
	@mkdir -p $(CHECK_B)/clock_report
	@status=0; \
	for corner in SS TT FF; do \
	  log=$(CHECK_B)/clock_report/$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_OUT=$(CHECK_B)/clock_report CLOCK_SDC=flow/agate_rdx/func_b.sdc \
	  CLOCK_TOP_NETLIST=$(CHECK_SIGNOFF)/agate_rdx_b/layout/final.v \
	  CLOCK_TOP_SPEF=$(CHECK_SIGNOFF)/agate_rdx_b/parasitics/$$corner.spef \
	  CLOCK_BLOCK_NETLIST=$(CHECK_SIGNOFF)/rdx_group_b/layout/final.v \
	  CLOCK_BLOCK_SPEF=$(CHECK_SIGNOFF)/rdx_group_b/parasitics/$$corner.spef \
	    $(CHECK_STA) scripts/clock_report.tcl > $$log 2>&1; result=$$?; \
	  [ $$result -eq 0 ] || status=1; \
	  [ $$result -ne 124 ] || echo "clock_report $$corner: timed out after $(CHECK_TIMEOUT) s"; \
	  grep -E '^(clock_|arrival|note:|Error)' $$log || echo "clock_report $$corner: no result, see $$log"; \
	done; \
	exit $$status

# The clock-slew rows read A's SDCs, because layout_metrics.py takes the
# clock-path limit from the text of the file it is given, and the B files
# inherit theirs (85 ps, the B limit too) from A's.
layout-metrics-b:
	@status=0; \
	$(CHECK_OPENROAD) scripts/layout_metrics.py --level rdx_group --odb $(GROUP_B)/6_final.odb \
	    --floorplan $(CHECK_GROUP_FLOORPLAN) --spef-dir $(CHECK_SIGNOFF)/rdx_group_b/parasitics \
	    --out $(CHECK_B)/layout_metrics/rdx_group || status=1; \
	$(CHECK_OPENROAD) scripts/layout_metrics.py --level agate_rdx --odb $(TOP_B)/6_final.odb \
	    --spef-dir $(CHECK_SIGNOFF)/agate_rdx_b/parasitics --out $(CHECK_B)/layout_metrics/agate_rdx || status=1; \
	exit $$status

ir-sum-b:
	@$(PYTHON) scripts/ir_sum.py --reports $(CHECK_SIGNOFF) --levels rdx_group_b agate_rdx_b --limit 3.0

# ================================================================ self-test, B
# Each target of stepping_check.py fails once on a damaged input, and the
# undamaged start must pass. The partition's A layout stands in for both
# sides, since its hold buffers are under 10%.
STEPPING_SELFTEST     = $(CHECK_BUILD)/stepping_selftest
STEPPING_SELFTEST_ODB ?= $(firstword $(wildcard $(CHECK_GROUP_ODB)))
STEPPING_CHECK         = $(CHECK_OPENROAD) scripts/stepping_check.py --level rdx_group --out $(STEPPING_SELFTEST)/run

define stepping_expect_failure
	@if $(2) > $(STEPPING_SELFTEST)/$(1).log 2>&1; then \
	  echo "stepping selftest $(1): passed a damaged input"; exit 1; \
	elif grep -Eq '$(3)' $(STEPPING_SELFTEST)/$(1).log; then \
	  echo "stepping selftest $(1): fails as expected: $$(grep -Em1 '$(3)' $(STEPPING_SELFTEST)/$(1).log)"; \
	else \
	  echo "stepping selftest $(1): failed for another reason, see $(STEPPING_SELFTEST)/$(1).log"; exit 1; \
	fi
endef

stepping-b-selftest:
	@if [ -z "$(STEPPING_SELFTEST_ODB)" ]; then echo "stepping selftest: no $(CHECK_GROUP_ODB) to start from"; exit 1; fi
	@rm -rf $(STEPPING_SELFTEST)
	@mkdir -p $(STEPPING_SELFTEST)/sdc_hold $(STEPPING_SELFTEST)/sdc_transition

# undamaged
	@$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) --eco $(STEPPING_SELFTEST_ODB) \
	    --sdc flow/rdx_group/func_b.sdc flow/rdx_group/shift_b.sdc > $(STEPPING_SELFTEST)/clean.log 2>&1 || \
	  { echo "stepping selftest: the undamaged input fails, see $(STEPPING_SELFTEST)/clean.log"; exit 1; }
	@echo "stepping selftest clean: passes"

# damaged layouts
	$(call stepping_expect_failure,moved,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage moved,^moved_cells_pct .* FAIL$$)
	$(call stepping_expect_failure,cell_removed,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage cell_removed,^removed_cells .* FAIL$$)
	$(call stepping_expect_failure,macro_moved,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage macro_moved,^macros_moved .* FAIL$$)
	$(call stepping_expect_failure,grid,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage grid,^grid_shapes_changed .* FAIL$$)
	$(call stepping_expect_failure,clock_added,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage clock_added,^clock_cells_added .* FAIL$$)
	$(call stepping_expect_failure,clock_moved,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage clock_moved,^clock_cells_moved .* FAIL$$)
	$(call stepping_expect_failure,clock_removed,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage clock_removed,^clock_cells_removed .* FAIL$$)
	$(call stepping_expect_failure,hold_share,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST_ODB) --damage hold_share,^hold_buffer_area_pct .* FAIL$$)

# B SDCs without the hold uncertainty, and without the design's transition
	@cp flow/rdx_group/func.sdc $(STEPPING_SELFTEST)/sdc_hold/
	@grep -v "set_clock_uncertainty -hold 10" flow/rdx_group/func_b.sdc > $(STEPPING_SELFTEST)/sdc_hold/func_b.sdc
	$(call stepping_expect_failure,sdc_hold,$(STEPPING_CHECK) --sdc-odb $(STEPPING_SELFTEST_ODB) \
	    --sdc $(STEPPING_SELFTEST)/sdc_hold/func_b.sdc,^sdc_func_b_hold_uncertainty_ps .* FAIL$$)
	@cp flow/rdx_group/func.sdc $(STEPPING_SELFTEST)/sdc_transition/
	@grep -v "set_max_transition 110" flow/rdx_group/func_b.sdc > $(STEPPING_SELFTEST)/sdc_transition/func_b.sdc
	$(call stepping_expect_failure,sdc_transition,$(STEPPING_CHECK) --sdc-odb $(STEPPING_SELFTEST_ODB) \
	    --sdc $(STEPPING_SELFTEST)/sdc_transition/func_b.sdc,^sdc_func_b_max_transition_ps .* FAIL$$)

# inputs that cannot be read
	@head -c 1000000 $(STEPPING_SELFTEST_ODB) > $(STEPPING_SELFTEST)/truncated.odb
	$(call stepping_expect_failure,truncated,$(STEPPING_CHECK) --start $(STEPPING_SELFTEST_ODB) \
	    --eco $(STEPPING_SELFTEST)/truncated.odb,is invalid|cannot read)
	$(call stepping_expect_failure,missing_sdc,$(STEPPING_CHECK) --sdc-odb $(STEPPING_SELFTEST_ODB) \
	    --sdc $(STEPPING_SELFTEST)/absent.sdc,missing SDC)

	@echo "stepping selftest: every target failed on its damaged input"

# ================================================================ hand-off
# GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF per corner and
# the SDC of each mode, for each stepping and level. A B SDC reads A's file
# of the same mode from its own folder, so both are handed off.
HANDOFF := build/handoff

# The folder is filled under a temporary name and renamed when every file is
# in, so that a failed hand-off leaves nothing under the delivery name.
define handoff_level
	@folder=$(HANDOFF)/$(1)_$(2); partial=$$folder.partial; \
	rm -rf $$folder $$partial; mkdir -p $$partial || exit 1; \
	for file in $(3)/6_final.gds $(3)/6_final.v $(3)/abstract/$(2).lef \
	            $(foreach corner,SS TT FF,$(3)/abstract/$(2)_$(corner).lib $(3)/views/$(2)_$(corner).spef) \
	            $(foreach mode,$(4),flow/$(2)/$(mode).sdc); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; rm -rf $$partial; exit 1; }; \
	  cp $$file $$partial/ || { echo "handoff: cannot copy $$file"; rm -rf $$partial; exit 1; }; \
	done; \
	mv $$partial/6_final.gds $$partial/$(2).gds && mv $$partial/6_final.v $$partial/$(2).v && \
	(cd $$partial && sha256sum * > SHA256SUMS) && mv $$partial $$folder || \
	  { echo "handoff: $$folder not written"; rm -rf $$partial; exit 1; }; \
	echo "handoff: $$folder, $$(ls $$folder | wc -l) files"
endef

# Each level has its own target, so the partition is handed off as soon as
# its views exist.
handoff-group-a: views-group
	$(call handoff_level,a,rdx_group,$(GROUP),func shift)

handoff-top-a: views-top
	$(call handoff_level,a,agate_rdx,$(TOP),func shift)

handoff-group-b: views-group-b
	$(call handoff_level,b,rdx_group,$(GROUP_B),func shift func_b shift_b)

handoff-top-b: views-top-b
	$(call handoff_level,b,agate_rdx,$(TOP_B),func shift func_b shift_b)

handoff-a: handoff-group-a handoff-top-a
handoff-b: handoff-group-b handoff-top-b
handoff: handoff-a handoff-b
