# ----------------------------------------------------------------------------
# checks.mk : project checks beyond signoff, with their self-test
# ----------------------------------------------------------------------------

PYTHON          ?= python3
CHECK_BUILD     := build/checks
CHECK_SIGNOFF   := build/signoff
CHECK_TIMEOUT   ?= 3600
CHECK_STA       := timeout $(CHECK_TIMEOUT) sta -no_splash -exit
CHECK_OPENROAD  := timeout $(CHECK_TIMEOUT) openroad -no_splash -python -exit

export FLOW_HOME ?= /opt/orfs/flow

# ================================================================ inputs
CHECK_RTL             ?= rtl
CHECK_GROUP_NETLIST   ?= $(CHECK_SIGNOFF)/rdx_group/layout/final.v
CHECK_TOP_NETLIST     ?= $(CHECK_SIGNOFF)/agate_rdx/layout/final.v
CHECK_GROUP_ODB       ?= build/rdx_group/6_final.odb
CHECK_TOP_ODB         ?= build/agate_rdx/6_final.odb
CHECK_GROUP_FLOORPLAN ?= build/rdx_group/2_floorplan.odb

.PHONY: xcheck scan-shift-group scan-shift-top scan-proof flat-timing clock-report \
        layout-metrics ir-sum select-probes checks-selftest

# ================================================================ reset behaviour
xcheck:
	@$(PYTHON) scripts/xcheck.py --rtl $(CHECK_RTL) --out $(CHECK_BUILD)/xcheck

# ================================================================ one-hot selectors
# The partition's one-hot selectors are checked by probes bound into the
# read and unpack units, which the sign-off bench may not reach into.
select-probes:
	@$(PYTHON) scripts/select_probes.py --out $(CHECK_BUILD)/select_probes

# ================================================================ scan
scan-shift-group:
	@$(PYTHON) scripts/scan_shift.py --top rdx_group --netlist $(CHECK_GROUP_NETLIST) \
	    --models tb/models/fakeram_256x64.v --out $(CHECK_BUILD)/scan_shift/rdx_group \
	    --timeout $(CHECK_TIMEOUT)

scan-shift-top:
	@$(PYTHON) scripts/scan_shift.py --top agate_rdx --netlist $(CHECK_TOP_NETLIST) $(CHECK_GROUP_NETLIST) \
	    --models tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
	    --out $(CHECK_BUILD)/scan_shift/agate_rdx --timeout $(CHECK_TIMEOUT)

# Scan port cones in func, on which the SDC's setup false paths rest.
scan-proof:
	@$(PYTHON) scripts/scan_proof.py --top agate_rdx --top-netlist $(CHECK_TOP_NETLIST) \
	    --block rdx_group --block-netlist $(CHECK_GROUP_NETLIST) --hold scan_en=0 --hold test_mode=0 \
	    --out $(CHECK_BUILD)/scan_proof

# ================================================================ hierarchy timing
# Setup at SS, hold at SS and FF, one session a mode and corner.
flat-timing:
	@mkdir -p $(CHECK_BUILD)/flat_timing
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(CHECK_BUILD)/flat_timing/$${mode}_$${corner}.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECK_BUILD)/flat_timing \
	    $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1; result=$$?; \
	  [ $$result -eq 0 ] || status=1; \
	  [ $$result -ne 124 ] || echo "flat_timing $$mode $$corner: timed out after $(CHECK_TIMEOUT) s"; \
	  grep -E '^(flat_|note:|Error)' $$log || echo "flat_timing $$mode $$corner: no result, see $$log"; \
	done; done; \
	exit $$status

clock-report:
	@mkdir -p $(CHECK_BUILD)/clock_report
	@status=0; \
	for corner in SS TT FF; do \
	  log=$(CHECK_BUILD)/clock_report/$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_OUT=$(CHECK_BUILD)/clock_report \
	    $(CHECK_STA) scripts/clock_report.tcl > $$log 2>&1; result=$$?; \
	  [ $$result -eq 0 ] || status=1; \
	  [ $$result -ne 124 ] || echo "clock_report $$corner: timed out after $(CHECK_TIMEOUT) s"; \
	  grep -E '^(clock_|arrival|note:|Error)' $$log || echo "clock_report $$corner: no result, see $$log"; \
	done; \
	exit $$status

# ================================================================ layout targets
layout-metrics:
	@status=0; \
	$(CHECK_OPENROAD) scripts/layout_metrics.py --level rdx_group --odb $(CHECK_GROUP_ODB) \
	    --floorplan $(CHECK_GROUP_FLOORPLAN) --out $(CHECK_BUILD)/layout_metrics/rdx_group || status=1; \
	$(CHECK_OPENROAD) scripts/layout_metrics.py --level agate_rdx --odb $(CHECK_TOP_ODB) \
	    --out $(CHECK_BUILD)/layout_metrics/agate_rdx || status=1; \
	exit $$status

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --reports $(CHECK_SIGNOFF) --levels rdx_group agate_rdx --limit 3.0

# ================================================================ self-test
# Each check runs once on a damaged copy of its input and must fail for the
# reason given by the pattern. A pass, or a failure for another reason,
# fails the self-test.
CHECK_SELFTEST     := $(CHECK_BUILD)/selftest
CHECK_SELFTEST_V   ?= $(firstword $(wildcard $(CHECK_GROUP_NETLIST) build/rdx_group/4_place.v))
CHECK_SELFTEST_ODB ?= $(firstword $(wildcard $(CHECK_GROUP_ODB) build/rdx_group/4_place.odb))

define expect_failure
	@if [ -z "$(strip $(2))" ]; then echo "selftest $(1): no undamaged input to start from"; exit 1; fi
	@if $(3) > $(CHECK_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): passed a damaged input"; exit 1; \
	elif grep -Eq '$(4)' $(CHECK_SELFTEST)/$(1).log; then \
	  echo "selftest $(1): fails as expected: $$(grep -Em1 '$(4)' $(CHECK_SELFTEST)/$(1).log)"; \
	else \
	  echo "selftest $(1): failed for another reason, see $(CHECK_SELFTEST)/$(1).log"; exit 1; \
	fi
endef

checks-selftest:
	@rm -rf $(CHECK_SELFTEST)
	@mkdir -p $(CHECK_SELFTEST)/xcheck $(CHECK_SELFTEST)/scan $(CHECK_SELFTEST)/ir/rdx_group $(CHECK_SELFTEST)/ir/agate_rdx
	@mkdir -p $(CHECK_SELFTEST)/select && cp -r $(CHECK_RTL) $(CHECK_SELFTEST)/select/rtl
	@sed -i "s/below_ahead & ~read_two &/below_ahead \&/" $(CHECK_SELFTEST)/select/rtl/rdx_grp_read.sv
	$(call expect_failure,select_probes,$(CHECK_RTL),$(PYTHON) scripts/select_probes.py --rtl $(CHECK_SELFTEST)/select/rtl --out $(CHECK_SELFTEST)/select/run,^select_probes .* FAIL [0-9]+ selector failures)

# divider toggle without its clear, so clk_reg_out stays unknown
	@cp -r $(CHECK_RTL) $(CHECK_SELFTEST)/xcheck/rtl
	@sed -i "s/toggle_q <= 1'b0;/toggle_q <= !toggle_q;/" $(CHECK_SELFTEST)/xcheck/rtl/rdx_clk_div.sv
	@! cmp -s $(CHECK_RTL)/rdx_clk_div.sv $(CHECK_SELFTEST)/xcheck/rtl/rdx_clk_div.sv || \
	  { echo "selftest xcheck: the damage did not apply"; exit 1; }
	$(call expect_failure,xcheck,$(CHECK_RTL),$(PYTHON) scripts/xcheck.py --rtl $(CHECK_SELFTEST)/xcheck/rtl \
	    --out $(CHECK_SELFTEST)/xcheck/run,^xcheck_unknown_after_reset .* FAIL$$)

# first scan input of the netlist tied low, which breaks one chain
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECK_SELFTEST_V) > $(CHECK_SELFTEST)/scan/broken.v
	@! cmp -s $(CHECK_SELFTEST_V) $(CHECK_SELFTEST)/scan/broken.v || \
	  { echo "selftest scan_shift: the damage did not apply"; exit 1; }
	$(call expect_failure,scan_shift,$(CHECK_SELFTEST_V),$(PYTHON) scripts/scan_shift.py --top rdx_group \
	    --netlist $(CHECK_SELFTEST)/scan/broken.v --models tb/models/fakeram_256x64.v \
	    --out $(CHECK_SELFTEST)/scan/run,^scan_chain_[0-9]+_length .* FAIL$$)

# partition alone with scan_en left free, so SI reaches the next state
	$(call expect_failure,scan_proof,$(CHECK_SELFTEST_V),$(PYTHON) scripts/scan_proof.py --top rdx_group \
	    --top-netlist $(CHECK_SELFTEST_V) --free scan_en \
	    --out $(CHECK_SELFTEST)/scan_proof,^scan_proof rdx_group: FAIL scan_in\[[0-9]+\] reaches .*/SI \(next state. SE free\))

# parasitics that were never extracted
	$(call expect_failure,flat_timing,$(CHECK_SELFTEST_V),env FLAT_TOP=rdx_group FLAT_BLOCK=none \
	    FLAT_TOP_NETLIST=$(CHECK_SELFTEST_V) FLAT_TOP_SPEF=$(CHECK_SELFTEST)/absent.spef \
	    FLAT_SDC=flow/rdx_group/func.sdc FLAT_MACROS=fakeram_256x64 FLAT_OUT=$(CHECK_SELFTEST)/flat \
	    $(CHECK_STA) scripts/flat_timing.tcl,missing SPEF)
	$(call expect_failure,clock_report,$(CHECK_SELFTEST_V),env CLOCK_TOP=rdx_group CLOCK_BLOCK=none \
	    CLOCK_TOP_NETLIST=$(CHECK_SELFTEST_V) CLOCK_TOP_SPEF=$(CHECK_SELFTEST)/absent.spef \
	    CLOCK_SDC=flow/rdx_group/func.sdc CLOCK_MACROS=fakeram_256x64 CLOCK_OUT=$(CHECK_SELFTEST)/clock \
	    $(CHECK_STA) scripts/clock_report.tcl,missing SPEF)

# database cut short
	@head -c 1000000 $(CHECK_SELFTEST_ODB) > $(CHECK_SELFTEST)/truncated.odb
	$(call expect_failure,layout_metrics,$(CHECK_SELFTEST_ODB),$(CHECK_OPENROAD) scripts/layout_metrics.py \
	    --level rdx_group --odb $(CHECK_SELFTEST)/truncated.odb --out $(CHECK_SELFTEST)/layout,is invalid|cannot read)

# reports of both levels without the check ir
	@echo '{"name": "rdx_group", "verdict": "PASS", "figures": {}, "checks": {}}' \
	    > $(CHECK_SELFTEST)/ir/rdx_group/report.json
	@echo '{"name": "agate_rdx", "verdict": "PASS", "figures": {}, "checks": {}}' \
	    > $(CHECK_SELFTEST)/ir/agate_rdx/report.json
	$(call expect_failure,ir_sum,ir,$(PYTHON) scripts/ir_sum.py --reports $(CHECK_SELFTEST)/ir,no figure ir_drop_pct)

	@echo "selftest: every check failed on its damaged input"
