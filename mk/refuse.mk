# release 2.2 and 3.0 refusal from the fall of the core reset
# The node's refusal runs from core_rst_n through the clear arc of the ring
# synchronizer's second stage into the reply's refused bit, out_data[13].
# Each level's check times that path at the slow corner on the flow's
# parasitics against the raw resets' bound of one core period.
REFUSAL_CLEAR = u_core_reset_ring.clear_stage[1]$$_DFF_PN0_/QN
REFUSAL_REPLY_slice = u_ctrl.u_node.out_data[13]$$_SDFF_PP0_/D
REFUSAL_REPLY_top = u_top_ctrl.u_node.out_data[13]$$_SDFF_PP0_/D
REFUSAL_CASES = $(BUILD)/cases/refusal
# $(1) settings, $(2) SDC, $(3) level folder, $(4) reply pin, $(5) log
refusal_delay = $(1) SDC_FILE=$(2) REFUSAL_DB=$(3)/6_final.odb REFUSAL_SPEF=$(3)/6_final.spef \
  REFUSAL_CLEAR='$(REFUSAL_CLEAR)' REFUSAL_REPLY='$(4)' $(call layout,scripts/refusal_delay.tcl,$(5)); \
  grep -E '^(refusal|FAIL)' $(5)

.PHONY: refusal-delay-slice refusal-delay-top refusal-delay-case
refusal-delay-slice:
	$(call missing,$(SLICE)/6_final.odb $(SLICE)/6_final.spef)
	@mkdir -p $(SLICE)/logs
	@$(call refusal_delay,$(SLICE_ENV),$(SLICE_SDC),$(SLICE),$(REFUSAL_REPLY_slice),$(SLICE)/logs/refusal_delay.log)
refusal-delay-top:
	$(call missing,$(TOP)/6_final.odb $(TOP)/6_final.spef $(SLICE)/cls_slice_SS.lib)
	@mkdir -p $(TOP)/logs
	@$(call refusal_delay,$(TOP_LAYOUT_ENV),$(TOP_SDC),$(TOP),$(REFUSAL_REPLY_top),$(TOP)/logs/refusal_delay.log)

# the slice's check against a raw reset bound of 100 ps, which it must miss
refusal-delay-case:
	$(call missing,$(SLICE)/6_final.odb $(SLICE)/6_final.spef)
	@mkdir -p $(REFUSAL_CASES)
	sed -E 's/^set_max_delay [0-9.]+ (-ignore_clock_latency -from \[get_ports \{core_rst_n)/set_max_delay 100 \1/' $(SLICE_SDC) \
	  > $(REFUSAL_CASES)/tight.sdc
	grep -q '^set_max_delay 100 ' $(REFUSAL_CASES)/tight.sdc
	$(call expect_failure,$(call refusal_delay,$(SLICE_ENV),$(REFUSAL_CASES)/tight.sdc,$(SLICE),$(REFUSAL_REPLY_slice),$(REFUSAL_CASES)/tight.log))
	grep -q '^FAIL the refusal is later' $(REFUSAL_CASES)/tight.log

# counted with the project's checks of releases 2.2 and 3.0
REFUSAL_CHECKS = refusal-delay-slice refusal-delay-top refusal-delay-case
ifneq ($(filter $(abspath $(SLICE)),$(abspath $(T6R_SLICE) $(DIVERT_SLICE))),)
CHECKS += $(REFUSAL_CHECKS)
endif
$(eval $(call counted_check,refusal-delay-slice,,refusal-delay-slice))
$(eval $(call counted_check,refusal-delay-top,,refusal-delay-top))
$(eval $(call counted_check,refusal-delay-case,,refusal-delay-case))
