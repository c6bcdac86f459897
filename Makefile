# ----------------------------------------------------------------------------
# Makefile : Agate-RDX implementation flow by level and stage
# ----------------------------------------------------------------------------

# Each stage's stamp holds its thread count, so these defaults are the ones
# the recorded runs used.
THREADS  ?= 8
# The top's stages may take more cores, when they run alone.
THREADS_TOP ?= 13
PYTHON   ?= python3
OPENROAD ?= openroad -no_splash -exit
STAGE    := $(PYTHON) scripts/stage.py

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

.PHONY: help
help:
	@echo "levels:  group (rdx_group), top (agate_rdx)"
	@echo "stages:  synth floorplan pdn place (both), abstract (group), e.g. make place-group"
	@echo "reports: report-group report-top sizing-group picture-top"
	@echo "checks:  check-group check-floorplan-group check-floorplan-top check-selftest"
	@echo "         early-group early-top early-top-placed"
	@echo "ci:      ci-model ci-signoff ci-flow xcheck"

# ================================================================ partition rdx_group
GROUP     := build/rdx_group
GROUP_RTL  = $(shell $(PYTHON) scripts/design_files.py designs/rdx_group.json)
GROUP_LIB := flow/lib/platform.tcl flow/lib/common.tcl flow/rdx_group/config.tcl \
             flow/rdx_group/setup.tcl flow/rdx_group/func.sdc
GROUP_RUN := --settings BLOCK=rdx_group OUT=$(GROUP) THREADS=$(THREADS)

.PHONY: synth-group floorplan-group pdn-group place-group abstract-group

synth-group:
	@$(STAGE) --name $(GROUP)/synth --log $(GROUP)/logs/1_synth.log \
	    --inputs $(GROUP_RTL) designs/rdx_group.json flow/lib/synth.tcl flow/lib/platform.tcl \
	             flow/rdx_group/config.tcl \
	    --outputs $(GROUP)/1_synth.v \
	    $(GROUP_RUN) "RTL_FILES=$(GROUP_RTL)" \
	    -- yosys -c flow/lib/synth.tcl
	@$(PYTHON) scripts/synth_counts.py $(GROUP)/synth_stat.json > $(GROUP)/synth_counts.txt
	@cat $(GROUP)/synth_counts.txt

floorplan-group: synth-group
	@$(STAGE) --name $(GROUP)/floorplan --log $(GROUP)/logs/2_floorplan.log \
	    --inputs $(GROUP)/1_synth.v $(GROUP_LIB) flow/lib/stage_floorplan.tcl flow/lib/scan.tcl \
	             flow/rdx_group/floorplan.tcl flow/rdx_group/pins.tcl \
	    --outputs $(GROUP)/2_floorplan.odb $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_floorplan.tcl

pdn-group: floorplan-group
	@$(STAGE) --name $(GROUP)/pdn --log $(GROUP)/logs/3_pdn.log \
	    --inputs $(GROUP)/2_floorplan.odb $(GROUP_LIB) flow/lib/stage_pdn.tcl flow/rdx_group/pdn.tcl \
	    --outputs $(GROUP)/3_pdn.odb $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_pdn.tcl

place-group: pdn-group
	@$(STAGE) --name $(GROUP)/place --log $(GROUP)/logs/4_place.log \
	    --inputs $(GROUP)/3_pdn.odb $(GROUP_LIB) flow/lib/stage_place.tcl flow/lib/scan.tcl \
	             flow/rdx_group/pins.tcl \
	    --outputs $(GROUP)/4_place.odb $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_place.tcl

# One corner a session, so that each view keeps its own clock-to-output.
abstract-group: place-group
	@for corner in SS TT FF; do \
	  $(STAGE) --name $(GROUP)/abstract_$$corner --log $(GROUP)/logs/5_abstract_$$corner.log \
	    --inputs $(GROUP)/4_place.odb $(GROUP_LIB) flow/lib/stage_abstract.tcl \
	    --outputs $(GROUP)/abstract/rdx_group_$$corner.lib $(GROUP_RUN) CORNER=$$corner \
	    -- $(OPENROAD) flow/lib/stage_abstract.tcl || exit 1; \
	done

# Cell count at the smallest timer count, for the sizing of GLITCH_TIMERS.
.PHONY: sizing-group
sizing-group:
	@$(STAGE) --name $(GROUP)/timers16/synth --log $(GROUP)/timers16/logs/1_synth.log \
	    --inputs $(GROUP_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/rdx_group/config.tcl \
	    --outputs $(GROUP)/timers16/1_synth.v \
	    --settings BLOCK=rdx_group OUT=$(GROUP)/timers16 THREADS=$(THREADS) \
	               "RTL_FILES=$(GROUP_RTL)" PARAMS=GLITCH_TIMERS=16 \
	    -- yosys -c flow/lib/synth.tcl
	@$(PYTHON) scripts/synth_counts.py $(GROUP)/timers16/synth_stat.json

# ================================================================ top agate_rdx
TOP     := build/agate_rdx
TOP_RTL  = $(shell $(PYTHON) scripts/design_files.py design.json)
TOP_LIB := flow/lib/platform.tcl flow/lib/common.tcl flow/agate_rdx/config.tcl \
           flow/agate_rdx/setup.tcl flow/agate_rdx/func.sdc
TOP_RUN := --settings BLOCK=agate_rdx OUT=$(TOP) THREADS=$(THREADS_TOP)
GROUP_VIEWS := $(GROUP)/abstract/rdx_group.lef $(GROUP)/abstract/rdx_group_SS.lib

.PHONY: synth-top floorplan-top pdn-top place-top

synth-top:
	@$(STAGE) --name $(TOP)/synth --log $(TOP)/logs/1_synth.log \
	    --inputs $(TOP_RTL) design.json flow/lib/synth.tcl flow/lib/platform.tcl \
	             flow/agate_rdx/config.tcl \
	    --outputs $(TOP)/1_synth.v \
	    $(TOP_RUN) "RTL_FILES=$(TOP_RTL)" \
	    -- yosys -c flow/lib/synth.tcl
	@$(PYTHON) scripts/synth_counts.py $(TOP)/synth_stat.json > $(TOP)/synth_counts.txt
	@cat $(TOP)/synth_counts.txt

# The top is built on the partition's routed views.
floorplan-top: synth-top views-group
	@$(STAGE) --name $(TOP)/floorplan --log $(TOP)/logs/2_floorplan.log \
	    --inputs $(TOP)/1_synth.v $(GROUP_VIEWS) $(TOP_LIB) flow/lib/stage_floorplan.tcl \
	             flow/lib/scan.tcl flow/agate_rdx/floorplan.tcl flow/agate_rdx/pins.tcl \
	    --outputs $(TOP)/2_floorplan.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) --name $(TOP)/pdn --log $(TOP)/logs/3_pdn.log \
	    --inputs $(TOP)/2_floorplan.odb $(GROUP_VIEWS) $(TOP_LIB) flow/lib/stage_pdn.tcl \
	             flow/agate_rdx/pdn.tcl \
	    --outputs $(TOP)/3_pdn.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_pdn.tcl

place-top: pdn-top
	@$(STAGE) --name $(TOP)/place --log $(TOP)/logs/4_place.log \
	    --inputs $(TOP)/3_pdn.odb $(GROUP_VIEWS) $(TOP_LIB) flow/lib/stage_place.tcl \
	             flow/lib/scan.tcl flow/agate_rdx/pins.tcl \
	    --outputs $(TOP)/4_place.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_place.tcl

# ================================================================ back end, both levels
# Clock tree, routing, final database with GDS, and the views for the level
# above. Each level keeps its own settings in flow/<level>/clock.tcl.
BACK_LIB := flow/lib/corners.tcl

.PHONY: cts-group route-group final-group views-group cts-tree-top cts-branch-top cts-top grt-top route-top final-top views-top
.PHONY: eco-group

cts-group: place-group
	@$(STAGE) --name $(GROUP)/cts --log $(GROUP)/logs/5_cts.log \
	    --inputs $(GROUP)/4_place.odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_cts.tcl \
	             flow/rdx_group/clock.tcl \
	    --outputs $(GROUP)/5_cts.odb $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_cts.tcl

route-group: cts-group
	@$(STAGE) --name $(GROUP)/route --log $(GROUP)/logs/6_route.log \
	    --inputs $(GROUP)/5_cts.odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_route.tcl \
	             flow/rdx_group/clock.tcl \
	    --outputs $(GROUP)/6_route.odb $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_route.tcl

final-group: route-group
	@$(STAGE) --name $(GROUP)/final --log $(GROUP)/logs/6_final.log \
	    --inputs $(GROUP)/6_route.odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_finish.tcl \
	    --outputs $(GROUP)/6_final.odb $(GROUP)/6_final.gds $(GROUP)/6_final.spef $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_finish.tcl

# One corner a session, so that each view keeps its own clock-to-output.
# The routed views replace the placed abstract in $(GROUP)/abstract/, where
# the top reads them, so the placed abstract is always made first.
views-group: final-group abstract-group
	@for corner in SS TT FF; do \
	  $(STAGE) --name $(GROUP)/views_$$corner --log $(GROUP)/logs/7_views_$$corner.log \
	    --inputs $(GROUP)/6_final.odb $(GROUP)/6_final.spef $(GROUP_LIB) flow/lib/stage_views.tcl \
	    --outputs $(GROUP)/abstract/rdx_group_$$corner.lib $(GROUP)/views/rdx_group_$$corner.spef \
	    $(GROUP_RUN) CORNER=$$corner \
	    -- $(OPENROAD) flow/lib/stage_views.tcl || exit 1; \
	done

# The partition's own clk insertion at SS, earliest and latest sink from its
# clk pin, which the top's sixth and seventh routed stages add to the
# arrival at each partition's pin.
GROUP_WINDOW := $(GROUP)/views/rdx_group_clock_SS.txt
.PHONY: window-group
window-group: final-group
	@$(STAGE) --name $(GROUP)/window --log $(GROUP)/logs/7_window.log \
	    --inputs $(GROUP)/6_final.odb $(GROUP)/6_final.spef $(GROUP_LIB) flow/rdx_group/clock_window.tcl \
	    --outputs $(GROUP_WINDOW) $(GROUP_RUN) CORNER=SS \
	    -- $(OPENROAD) flow/rdx_group/clock_window.tcl

# The top has its own back-end stages: a trunk and branches around the
# builder's register tree, repair on global-route parasitics, and hold
# repair with the fast corner alone.
cts-tree-top: place-top
	@$(STAGE) --name $(TOP)/cts_tree --log $(TOP)/logs/5_cts_tree.log \
	    --inputs $(TOP)/4_place.odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/agate_rdx/cts_tree.tcl \
	             flow/agate_rdx/clock.tcl \
	    --outputs $(TOP)/5_cts_tree.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/agate_rdx/cts_tree.tcl

cts-branch-top: cts-tree-top
	@$(STAGE) --name $(TOP)/cts_branch --log $(TOP)/logs/5_cts_branch.log \
	    --inputs $(TOP)/5_cts_tree.odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/agate_rdx/cts.tcl \
	             flow/agate_rdx/clock.tcl \
	    --outputs $(TOP)/5_cts_branches.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/agate_rdx/cts.tcl

cts-top: cts-branch-top
	@$(STAGE) --name $(TOP)/cts --log $(TOP)/logs/5_cts.log \
	    --inputs $(TOP)/5_cts_branches.odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/agate_rdx/cts_balance.tcl \
	             flow/agate_rdx/clock.tcl \
	    --outputs $(TOP)/5_cts.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/agate_rdx/cts_balance.tcl

grt-top: cts-top
	@$(STAGE) --name $(TOP)/grt --log $(TOP)/logs/6_grt.log \
	    --inputs $(TOP)/5_cts.odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/agate_rdx/route_global.tcl \
	             flow/agate_rdx/clock.tcl flow/agate_rdx/eco_crossings.tcl flow/agate_rdx/eco_resize.tcl \
	    --outputs $(TOP)/6_grt_setup.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/agate_rdx/route_global.tcl

route-top: grt-top
	@$(STAGE) --name $(TOP)/route --log $(TOP)/logs/6_route.log \
	    --inputs $(TOP)/6_grt_setup.odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/agate_rdx/route_detail.tcl \
	             flow/agate_rdx/clock.tcl flow/agate_rdx/hold_count.tcl \
	    --outputs $(TOP)/6_route.odb $(TOP_RUN) \
	    -- $(OPENROAD) flow/agate_rdx/route_detail.tcl

# ================================================================ ECO on the routed database
# Repair on extracted parasitics, then an incremental route. The input
# database is extracted in a session of its own, because extraction
# rewrites the routed wires of the session that runs it. ECO_FROM and
# ECO_STAGE name the input and output databases, ECO_VARIANT=b reads
# flow/<level>/func_b.sdc in place of func.sdc, and ECO_STEPS names a Tcl
# file that the stage sources ahead of its repairs.
ECO_FROM    ?= 6_route
ECO_STAGE   ?= 6_eco
ECO_VARIANT ?=
ECO_STEPS   ?=
ECO_SDC     := func$(if $(ECO_VARIANT),_$(ECO_VARIANT)).sdc
ECO_RUN     := ECO_FROM=$(ECO_FROM) ECO_STAGE=$(ECO_STAGE) ECO_VARIANT=$(ECO_VARIANT)

eco-group: route-group
	@$(STAGE) --name $(GROUP)/$(ECO_STAGE)_pre --log $(GROUP)/logs/$(ECO_STAGE)_pre.log \
	    --inputs $(GROUP)/$(ECO_FROM).odb $(GROUP_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl \
	             flow/rdx_group/clock.tcl flow/rdx_group/$(ECO_SDC) \
	    --outputs $(GROUP)/$(ECO_STAGE)_pre.spef $(GROUP_RUN) $(ECO_RUN) ECO_PHASE=parasitics \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl
	@$(STAGE) --name $(GROUP)/$(ECO_STAGE) --log $(GROUP)/logs/$(ECO_STAGE).log \
	    --inputs $(GROUP)/$(ECO_FROM).odb $(GROUP)/$(ECO_STAGE)_pre.spef $(GROUP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/rdx_group/clock.tcl flow/rdx_group/$(ECO_SDC) $(ECO_STEPS) \
	    --outputs $(GROUP)/$(ECO_STAGE).odb $(GROUP_RUN) $(ECO_RUN) ECO_STEPS=$(ECO_STEPS) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# Three stages follow the detailed route, each on the extraction of the
# stage before it. A stage makes three sessions: the extraction of its
# input; one at SS alone that balances the tree, repairs slow nets, slew and
# setup, and writes every hold endpoint's setup slack; and one at FF alone
# that trims and inserts hold cells, guarded by that slack, and routes every
# changed net. Hold takes ECO_HOLD_MARGIN, and paths at partition pins
# POST_HOLD_GAP more. The first stage balances the tree, the second and
# third size its leaf drivers.
POST_HOLD_GAP ?= 9
POST_FILES := flow/agate_rdx/post_nets.tcl flow/agate_rdx/eco_resize.tcl flow/agate_rdx/eco_crossings.tcl \
              flow/agate_rdx/eco_slow_nets.tcl flow/agate_rdx/eco_split_nets.tcl flow/agate_rdx/hold_count.tcl

# $(call top_post_stage,FROM,STAGE,SLOW_STEPS,FILES)
define top_post_stage
	@$(STAGE) --name $(TOP)/$(2)_pre --log $(TOP)/logs/$(2)_pre.log \
	    --inputs $(TOP)/$(1).odb $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl \
	             flow/agate_rdx/clock.tcl \
	    --outputs $(TOP)/$(2)_pre.spef $(TOP_RUN) ECO_FROM=$(1) ECO_STAGE=$(2) ECO_PHASE=parasitics ECO_CORNERS=SS \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl
	@$(STAGE) --name $(TOP)/$(2)_slow --log $(TOP)/logs/$(2)_slow.log \
	    --inputs $(TOP)/$(1).odb $(TOP)/$(2)_pre.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl $(3) $(4) $(POST_FILES) $(GROUP_WINDOW) \
	    --outputs $(TOP)/$(2)_slow.odb $(TOP)/reports/$(2)_setup_slack.txt $(TOP_RUN) \
	    ECO_FROM=$(1) ECO_STAGE=$(2)_slow ECO_SPEF=$(2)_pre ECO_CORNERS=SS ECO_STEPS=$(3) \
	    POST_GROUP_WINDOW=$(GROUP_WINDOW) \
	    "ECO_REPAIRS=design setup" ECO_ROUTE=0 ECO_SETUP_OUT=$(TOP)/reports/$(2)_setup_slack.txt \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl
	@$(STAGE) --name $(TOP)/$(2) --log $(TOP)/logs/$(2).log \
	    --inputs $(TOP)/$(2)_slow.odb $(TOP)/$(2)_pre.spef $(TOP)/reports/$(2)_setup_slack.txt $(GROUP_VIEWS) \
	             $(TOP_LIB) $(BACK_LIB) flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_hold.tcl \
	             flow/agate_rdx/eco_hold_trim.tcl flow/agate_rdx/eco_hold_downsize.tcl flow/agate_rdx/hold_count.tcl \
	    --outputs $(TOP)/$(2).odb $(TOP)/$(2).spef $(TOP_RUN) \
	    ECO_FROM=$(2)_slow ECO_STAGE=$(2) ECO_SPEF=$(2)_pre ECO_CORNERS=FF ECO_STEPS=flow/agate_rdx/post_hold.tcl \
	    ECO_REPAIRS=hold ECO_HOLD_GAP=$(POST_HOLD_GAP) ECO_SETUP_IN=$(TOP)/reports/$(2)_setup_slack.txt \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl
endef

.PHONY: post1-top post2-top post3-top flat-hold-post2
post1-top: route-top window-group
	$(call top_post_stage,6_route,6_post1,flow/agate_rdx/post_clock.tcl,flow/agate_rdx/eco_clock_balance.tcl)

post2-top: post1-top
	$(call top_post_stage,6_post1,6_post2,flow/agate_rdx/post_leaves.tcl,flow/agate_rdx/eco_clock_leaf_size.tcl)

# Flat hold at FF on the second stage's extraction, with the partitions'
# own netlist and extraction, is read before the third stage.
flat-hold-post2: post2-top final-group
	@mkdir -p $(TOP)/flat_post2
	@FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(TOP)/flat_post2 \
	  FLAT_TOP_NETLIST=$(TOP)/6_post2.v FLAT_TOP_SPEF=$(TOP)/6_post2.spef \
	  FLAT_BLOCK_NETLIST=$(GROUP)/6_final.v FLAT_BLOCK_SPEF=$(GROUP)/6_final.spef \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(TOP)/flat_post2/func_FF.log 2>&1; \
	grep -E '^(flat_|note:)' $(TOP)/flat_post2/func_FF.log || \
	  { echo "flat-hold-post2: no result, see $(TOP)/flat_post2/func_FF.log"; exit 1; }

post3-top: post2-top flat-hold-post2
	$(call top_post_stage,6_post2,6_post3,flow/agate_rdx/post_leaves.tcl,flow/agate_rdx/eco_clock_leaf_size.tcl)

# A fourth routed stage repairs hold in every mode and corner, where the
# stages before it repair func at FF alone: six sessions, one a mode and
# corner, list every endpoint's slack on the third stage's extraction, and
# one session at SS puts delay cells in front of each endpoint below zero
# (post_shift_hold.tcl), repairs slew on the extraction and routes the
# changed nets.
POST4_LISTS := $(TOP)/post4
.PHONY: post4-top
post4-top: post3-top
	@$(STAGE) --name $(TOP)/6_post4_measure --log $(TOP)/logs/6_post4_measure.log \
	    --inputs $(TOP)/6_post3.odb $(TOP)/6_post3.spef $(GROUP_VIEWS) $(TOP_LIB) flow/agate_rdx/stage_eco_b.tcl \
	             flow/agate_rdx/clock.tcl flow/agate_rdx/shift.sdc \
	    --outputs $(foreach m,func shift,$(foreach c,SS TT FF,$(POST4_LISTS)/$(m)_$(c).endpoints)) \
	    --settings BLOCK=agate_rdx OUT=$(TOP) THREADS=2 ECO_PHASE=measure ECO_FROM=6_post3 \
	               ECO_SPEF=$(TOP)/6_post3.spef ECO_LISTS=$(POST4_LISTS) ECO_HOLD_MARGIN=3.0 \
	    -- sh -c 'status=0; pids=""; \
	         for mode in func shift; do for corner in SS TT FF; do \
	           CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) flow/agate_rdx/stage_eco_b.tcl \
	             > $(TOP)/logs/6_post4_measure_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	         done; done; \
	         for pid in $$pids; do wait $$pid || status=1; done; \
	         grep -h "^eco_b: .* \(hold\|setup\):" $(TOP)/logs/6_post4_measure_*.log; exit $$status'
	@$(STAGE) --name $(TOP)/6_post4 --log $(TOP)/logs/6_post4.log \
	    --inputs $(TOP)/6_post3.odb $(TOP)/6_post3.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_shift_hold.tcl \
	             flow/agate_rdx/hold_count.tcl \
	             $(foreach m,func shift,$(foreach c,SS TT FF,$(POST4_LISTS)/$(m)_$(c).endpoints)) \
	    --outputs $(TOP)/6_post4.odb $(TOP)/6_post4.spef $(TOP_RUN) \
	    ECO_FROM=6_post3 ECO_STAGE=6_post4 ECO_SPEF=6_post3 ECO_CORNERS=SS ECO_REPAIRS=design \
	    ECO_STEPS=flow/agate_rdx/post_shift_hold.tcl POST_LISTS=$(POST4_LISTS) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# A fifth routed stage mends the pins that the fourth stage's extraction
# reads over the slew limit at SS (post_slew.tcl): a repeater halfway along
# a long single-load wire, drivers sized up; then the stage's repair_design
# and a route of the changed nets.
.PHONY: post5-top
post5-top: post4-top
	@$(STAGE) --name $(TOP)/6_post5 --log $(TOP)/logs/6_post5.log \
	    --inputs $(TOP)/6_post4.odb $(TOP)/6_post4.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_slew.tcl \
	             flow/agate_rdx/hold_count.tcl \
	    --outputs $(TOP)/6_post5.odb $(TOP)/6_post5.spef $(TOP_RUN) \
	    ECO_FROM=6_post4 ECO_STAGE=6_post5 ECO_SPEF=6_post4 ECO_CORNERS=SS ECO_REPAIRS=design \
	    ECO_STEPS=flow/agate_rdx/post_slew.tcl \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# A sixth routed stage takes clock repeaters out in front of the sinks of
# clk that lie more than 95 ps after the earliest through the hierarchy at
# SS, the partitions' sinks counted from their clk pins and the partition's
# own insertion (post_skew.tcl), so
# that skew through the hierarchy keeps under its 100 ps; then the stage's
# repair_design and a route of the changed nets.
.PHONY: post6-top
post6-top: post5-top window-group
	@$(STAGE) --name $(TOP)/6_post6 --log $(TOP)/logs/6_post6.log \
	    --inputs $(TOP)/6_post5.odb $(TOP)/6_post5.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_skew.tcl \
	             flow/agate_rdx/hold_count.tcl $(GROUP_WINDOW) \
	    --outputs $(TOP)/6_post6.odb $(TOP)/6_post6.spef $(TOP_RUN) \
	    ECO_FROM=6_post5 ECO_STAGE=6_post6 ECO_SPEF=6_post5 ECO_CORNERS=SS ECO_REPAIRS=design \
	    ECO_STEPS=flow/agate_rdx/post_skew.tcl POST_GROUP_WINDOW=$(GROUP_WINDOW) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# A seventh routed stage takes out, in front of clk sinks that are still
# later than the earliest through the hierarchy plus 95 ps at SS, the first buffer on their clock
# path whose loads are all clock buffers (post_bypass.tcl), so that they
# lose one level; then the stage's repair_design and a route of the changed
# nets.
.PHONY: post7-top
post7-top: post6-top window-group
	@$(STAGE) --name $(TOP)/6_post7 --log $(TOP)/logs/6_post7.log \
	    --inputs $(TOP)/6_post6.odb $(TOP)/6_post6.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_bypass.tcl \
	             flow/agate_rdx/hold_count.tcl $(GROUP_WINDOW) \
	    --outputs $(TOP)/6_post7.odb $(TOP)/6_post7.spef $(TOP_RUN) \
	    ECO_FROM=6_post6 ECO_STAGE=6_post7 ECO_SPEF=6_post6 ECO_CORNERS=SS ECO_REPAIRS=design \
	    ECO_STEPS=flow/agate_rdx/post_bypass.tcl POST_GROUP_WINDOW=$(GROUP_WINDOW) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# An eighth routed stage repeats the fourth stage's hold pass on the
# seventh stage's extraction, after the slew and clock stages have moved
# clock arrivals and input wires: six measure sessions, one a mode and
# corner, and one session at SS that puts delay cells in front of each
# endpoint below zero, or below the margin where the path starts at an
# input port (post_shift_hold.tcl), repairs slew and routes the changed
# nets.
POST8_LISTS := $(TOP)/post8
.PHONY: post8-top
post8-top: post7-top
	@$(STAGE) --name $(TOP)/6_post8_measure --log $(TOP)/logs/6_post8_measure.log \
	    --inputs $(TOP)/6_post7.odb $(TOP)/6_post7.spef $(GROUP_VIEWS) $(TOP_LIB) flow/agate_rdx/stage_eco_b.tcl \
	             flow/agate_rdx/clock.tcl flow/agate_rdx/shift.sdc \
	    --outputs $(foreach m,func shift,$(foreach c,SS TT FF,$(POST8_LISTS)/$(m)_$(c).endpoints)) \
	    --settings BLOCK=agate_rdx OUT=$(TOP) THREADS=2 ECO_PHASE=measure ECO_FROM=6_post7 \
	               ECO_SPEF=$(TOP)/6_post7.spef ECO_LISTS=$(POST8_LISTS) ECO_HOLD_MARGIN=3.0 \
	    -- sh -c 'status=0; pids=""; \
	         for mode in func shift; do for corner in SS TT FF; do \
	           CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) flow/agate_rdx/stage_eco_b.tcl \
	             > $(TOP)/logs/6_post8_measure_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	         done; done; \
	         for pid in $$pids; do wait $$pid || status=1; done; \
	         grep -h "^eco_b: .* \(hold\|setup\):" $(TOP)/logs/6_post8_measure_*.log; exit $$status'
	@$(STAGE) --name $(TOP)/6_post8 --log $(TOP)/logs/6_post8.log \
	    --inputs $(TOP)/6_post7.odb $(TOP)/6_post7.spef $(GROUP_VIEWS) $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_eco.tcl flow/agate_rdx/clock.tcl flow/agate_rdx/post_shift_hold.tcl \
	             flow/agate_rdx/hold_count.tcl \
	             $(foreach m,func shift,$(foreach c,SS TT FF,$(POST8_LISTS)/$(m)_$(c).endpoints)) \
	    --outputs $(TOP)/6_post8.odb $(TOP)/6_post8.spef $(TOP_RUN) \
	    ECO_FROM=6_post7 ECO_STAGE=6_post8 ECO_SPEF=6_post7 ECO_CORNERS=SS ECO_REPAIRS=design \
	    ECO_STEPS=flow/agate_rdx/post_shift_hold.tcl POST_LISTS=$(POST8_LISTS) \
	    -- $(OPENROAD) flow/lib/stage_eco.tcl

# The top finishes its last routed stage.
final-top: post8-top final-group
	@$(STAGE) --name $(TOP)/final --log $(TOP)/logs/6_final.log \
	    --inputs $(TOP)/6_post8.odb $(GROUP_VIEWS) $(GROUP)/6_final.gds $(TOP_LIB) $(BACK_LIB) \
	             flow/lib/stage_finish.tcl \
	    --outputs $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.spef $(TOP_RUN) FINISH_FROM=6_post8 \
	    -- $(OPENROAD) flow/lib/stage_finish.tcl

views-top: final-top
	@for corner in SS TT FF; do \
	  $(STAGE) --name $(TOP)/views_$$corner --log $(TOP)/logs/7_views_$$corner.log \
	    --inputs $(TOP)/6_final.odb $(TOP)/6_final.spef $(GROUP_VIEWS) $(TOP_LIB) flow/lib/stage_views.tcl \
	    --outputs $(TOP)/abstract/agate_rdx_$$corner.lib $(TOP)/views/agate_rdx_$$corner.spef \
	    $(TOP_RUN) CORNER=$$corner \
	    -- $(OPENROAD) flow/lib/stage_views.tcl || exit 1; \
	done

# ================================================================ sign-off run
# Both levels to GDS with their views, then the command on each level and
# the project's own checks. The partition's run starts as soon as its views
# exist, beside the top's flow under make -j. Every part runs even when an
# earlier one fails; each level's exit status is kept, and the target fails
# if any part did.
SIGNOFF_CHECKS := scan-shift-group scan-shift-top scan-proof flat-timing clock-report layout-metrics ir-sum pdn-vias ir-map xcheck
SIGNOFF_JOBS   ?= 4
SIGNOFF_JOBS_TOP ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS  ?=

.PHONY: signoff signoff-layouts signoff-group signoff-top signoff-b signoff-b-checks signoff-group-b signoff-top-b

signoff-group: views-group
	@mkdir -p build/signoff
	@echo "signoff-group: sign-off run started $$(date -u '+%F %T') UTC"
	@signoff run signoff/rdx_group.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rdx_group; \
	echo $$? > build/signoff/rdx_group.status; \
	echo "signoff-group: sign-off run ended $$(date -u '+%F %T') UTC, exit $$(cat build/signoff/rdx_group.status)"

# The top's run reads the partition's whole run for the levels check.
signoff-top: final-top views-top signoff-group
	@echo "signoff-top: sign-off run started $$(date -u '+%F %T') UTC"
	@signoff run signoff/agate_rdx.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) --out build/signoff/agate_rdx; \
	echo $$? > build/signoff/agate_rdx.status; \
	echo "signoff-top: sign-off run ended $$(date -u '+%F %T') UTC, exit $$(cat build/signoff/agate_rdx.status)"

# Memory sets the order. A top's sign-off run compiles the top bench three
# times at once, about 18 GB for the coverage build alone, and a detailed
# route takes about 20 GB, on a 47 GB machine. So every layout is built
# first, with the partitions' runs beside the tops' flows, and the two tops'
# runs follow one after the other. Each level's run is made once: the tops'
# calls mark the partitions' runs as made (-o). The project checks of the
# two steppings then run side by side, each lane in its own log.
signoff:
	@$(MAKE) --no-print-directory signoff-layouts
	@$(MAKE) --no-print-directory -o signoff-group signoff-top
	@$(MAKE) --no-print-directory -o signoff-group-b signoff-top-b
	@mkdir -p build/checks
	@status=0; \
	for level in rdx_group agate_rdx; do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || { echo "signoff: $$level exited $$(cat build/signoff/$$level.status)"; status=1; }; \
	done; \
	( lane=0; for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$check started $$(date -u '+%T') UTC"; \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; lane=1; }; \
	  done; exit $$lane ) > build/checks/signoff_a.log 2>&1 & lane_a=$$!; \
	( $(MAKE) --no-print-directory signoff-b-checks || { echo "signoff: stepping B failed"; exit 1; } ) \
	  > build/checks/signoff_b.log 2>&1 & lane_b=$$!; \
	wait $$lane_a || status=1; \
	wait $$lane_b || status=1; \
	echo "signoff: project checks, stepping A"; cat build/checks/signoff_a.log; \
	echo "signoff: project checks, stepping B"; cat build/checks/signoff_b.log; \
	exit $$status

signoff-layouts: views-top views-top-b signoff-group signoff-group-b

# ================================================================ checks
# CI gate on the placed partition: SDC names, unconstrained endpoints,
# macro legality and supplies, in both modes.
.PHONY: check-group check-floorplan check-floorplan-group check-floorplan-top check-selftest
.PHONY: early-group early-top early-top-placed

check-group: place-group
	@$(PYTHON) scripts/check_flow.py --block rdx_group --odb $(GROUP)/4_place.odb

check-floorplan-group: place-group
	@openroad -no_splash -python -exit scripts/check_floorplan.py --level rdx_group \
	    --floorplan $(GROUP)/2_floorplan.odb --placed $(GROUP)/4_place.odb

check-floorplan-top: place-top
	@openroad -no_splash -python -exit scripts/check_floorplan.py --level agate_rdx \
	    --floorplan $(TOP)/2_floorplan.odb --placed $(TOP)/4_place.odb

check-floorplan: check-floorplan-group

# Each rule of both checks must fail on a damaged input.
check-selftest: place-group
	@for damage in sdc_name unconstrained macro_overlap macro_outside macro_offgrid supply; do \
	  if $(PYTHON) scripts/check_flow.py --block rdx_group --odb $(GROUP)/4_place.odb \
	       --modes func --damage $$damage > $(GROUP)/check/selftest_$$damage.txt 2>&1; then \
	    echo "selftest $$damage: the gate passed a damaged input"; exit 1; \
	  else echo "selftest $$damage: fails as it must"; grep -m3 "^FAIL" $(GROUP)/check/selftest_$$damage.txt; fi; \
	done
	@for damage in bank_orient pin_side chain; do \
	  if openroad -no_splash -python -exit scripts/check_floorplan.py --level rdx_group \
	       --floorplan $(GROUP)/2_floorplan.odb --placed $(GROUP)/4_place.odb \
	       --damage $$damage > $(GROUP)/check/floorplan_$$damage.txt 2>&1; then \
	    echo "selftest floorplan $$damage: the check passed a damaged input"; exit 1; \
	  else echo "selftest floorplan $$damage: fails as it must"; grep -m3 "^FAIL" $(GROUP)/check/floorplan_$$damage.txt; fi; \
	done

early-group: place-group
	signoff run signoff/rdx_group.toml --early $(GROUP)/4_place.odb --out build/signoff/rdx_group.early

# CI places only the partition, so the top is judged on its netlist, with
# the partition's views.
early-top: synth-top abstract-group
	signoff run signoff/agate_rdx.toml --early $(TOP)/1_synth.v --out build/signoff/agate_rdx.early

early-top-placed: place-top
	signoff run signoff/agate_rdx.toml --early $(TOP)/4_place.odb --out build/signoff/agate_rdx.early

# ================================================================ placed reports
.PHONY: report-group report-top

report-group: place-group
	@$(STAGE) --name $(GROUP)/report --log $(GROUP)/logs/4_report.log \
	    --inputs $(GROUP)/4_place.odb $(GROUP_LIB) flow/lib/stage_report.tcl flow/rdx_group/loops.tcl \
	    --outputs $(GROUP)/reports/4_place_loops.rpt $(GROUP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_report.tcl
	@cat $(GROUP)/reports/4_place_loops.rpt
	@$(PYTHON) scripts/worst_paths.py $(GROUP)/reports/4_place_setup_paths.rpt > $(GROUP)/reports/4_place_worst_units.txt
	@head -21 $(GROUP)/reports/4_place_worst_units.txt

report-top: place-top
	@$(STAGE) --name $(TOP)/report --log $(TOP)/logs/4_report.log \
	    --inputs $(TOP)/4_place.odb $(GROUP_VIEWS) $(TOP_LIB) flow/lib/stage_report.tcl flow/agate_rdx/loops.tcl \
	    --outputs $(TOP)/reports/4_place_loops.rpt $(TOP_RUN) \
	    -- $(OPENROAD) flow/lib/stage_report.tcl
	@cat $(TOP)/reports/4_place_loops.rpt
	@$(PYTHON) scripts/worst_paths.py $(TOP)/reports/4_place_setup_paths.rpt > $(TOP)/reports/4_place_worst_units.txt
	@head -21 $(TOP)/reports/4_place_worst_units.txt

# Pictures of the placed and the routed top (the README's).
.PHONY: picture-top picture-top-final
picture-top: place-top
	@openroad -no_splash -python -exit scripts/layout_picture.py $(TOP)/4_place.odb runs/agate_rdx_place.png

picture-top-final: final-top
	@openroad -no_splash -python -exit scripts/layout_picture.py $(TOP)/6_final.odb runs/agate_rdx_final.png

# The top's clock nets, trunk and branches over the register tree.
.PHONY: clock-picture
clock-picture: final-top
	@openroad -no_splash -python -exit scripts/clock_picture.py $(TOP)/6_final.odb runs/agate_rdx_clock.png

# ================================================================ continuous integration
# signoff builds the top bench for bench, coverage and mutants alike, from
# 50 MB of C++ (58 MB with line coverage) that takes about six minutes on
# one core. A build holds four of its run's cores until it ends, so in one
# run of fewer than nine cores the three builds and the bench runs queue
# behind each other. Each of these checks of the top gets a run of its own
# instead, and the rest of CI runs beside them. The shares below add up to
# THREADS.
CI_SIDE_THREADS  := $(shell n=$$(($(THREADS) / 4)); echo $$((n > 1 ? n : 1)))
CI_BENCH_JOBS    := 1
CI_COVERAGE_JOBS := $(CI_SIDE_THREADS)
CI_MUTANT_JOBS   := $(shell n=$$(($(THREADS) - 1 - 2 * $(CI_SIDE_THREADS))); echo $$((n > 1 ? n : 1)))

.PHONY: ci ci-side ci-model ci-signoff ci-signoff-group ci-signoff-top
.PHONY: ci-bench-top ci-coverage-top ci-mutants-top ci-flow

ci:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target \
	    ci-bench-top ci-coverage-top ci-mutants-top ci-side

# The side lane is run with -j 1, because a sub-make would otherwise take
# slots of the parent's job server and run its parts side by side.
ci-side:
	@$(MAKE) --no-print-directory -j 1 ci-model ci-signoff-group ci-flow xcheck select-probes THREADS=$(CI_SIDE_THREADS)

ci-model:
	$(PYTHON) model/test_model.py

# signoff runs
ci-signoff: ci-signoff-group ci-signoff-top

ci-signoff-group:
	signoff run signoff/rdx_group.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/rdx_group.ci

ci-signoff-top: ci-bench-top ci-coverage-top ci-mutants-top

ci-bench-top:
	signoff run signoff/agate_rdx.toml --only lock,design,bench -j $(CI_BENCH_JOBS) \
	    --out build/signoff/agate_rdx.ci

ci-coverage-top:
	signoff run signoff/agate_rdx.toml --only coverage -j $(CI_COVERAGE_JOBS) \
	    --out build/signoff/agate_rdx.ci_coverage

ci-mutants-top:
	signoff run signoff/agate_rdx.toml --only mutants -j $(CI_MUTANT_JOBS) \
	    --out build/signoff/agate_rdx.ci_mutants

# partition flow and early checks
ci-flow: check-group check-floorplan-group early-group early-top

# ================================================================ other fragments
-include $(wildcard mk/*.mk)
