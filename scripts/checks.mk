# ============================================================================
# checks.mk : scan shift, four-state and register port simulations
# ============================================================================

FLOW_OUT       ?= build/flow
CHECK_STAGE    ?= 3_place
CHECK_DB       ?= $(FLOW_OUT)/orfs/results/ihp-sg13g2/mru/base/$(CHECK_STAGE).odb
CHECK_OUT      ?= $(FLOW_OUT)/checks
CHECK_NETLIST  ?= $(CHECK_OUT)/$(CHECK_STAGE).v
CHECK_RTL_LIST ?= $(RTL_LIST)

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

.PHONY: scan-shift four-state

# ----------------------------------------------------------------------------
# Netlist of a layout stage
# ----------------------------------------------------------------------------

$(CHECK_OUT)/$(CHECK_STAGE).v: $(CHECK_DB)
	mkdir -p $(CHECK_OUT)
	STAGE_DB=$< NETLIST=$@ $(call layout_script,scripts/scan_shift.tcl) > $(CHECK_OUT)/netlist.log 2>&1 \
	  || (tail -20 $(CHECK_OUT)/netlist.log; exit 1)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced in the netlist that is simulated, so a netlist given
# as CHECK_NETLIST is judged by its own connections.
scan-shift: $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)
	NETLIST=$(CHECK_NETLIST) CHAIN_ARGS=$(CHECK_OUT)/chains.f \
	  $(call layout_script,scripts/scan_shift.tcl) > $(CHECK_OUT)/chains.log 2>&1 \
	  || (tail -20 $(CHECK_OUT)/chains.log; exit 1)
	grep -E '^scan_shift: chain .* (last|cut|loops|inverted)' $(CHECK_OUT)/chains.log || true
	$(call simulate,scan_shift,$(CELL_MODELS),$(CHECK_OUT)/chains.f,$(CHECK_NETLIST) scripts/scan_shift.sv) \
	  > $(CHECK_OUT)/scan_shift.log 2>&1 \
	  || (grep -E '^chain|^scan flops|FAIL|rror' $(CHECK_OUT)/scan_shift.log; exit 1)
	grep -E '^chain|^scan flops|PASS' $(CHECK_OUT)/scan_shift.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

four-state: $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)
	$(call simulate,four_state,$(CELL_MODELS),$(CHECK_RTL_LIST),scripts/four_state.sv) > $(CHECK_OUT)/four_state_rtl.log 2>&1 \
	  || (tail -25 $(CHECK_OUT)/four_state_rtl.log; exit 1)
	sed -n 's/^FOUR STATE/RTL: &/p' $(CHECK_OUT)/four_state_rtl.log
	$(call simulate,four_state,$(CELL_MODELS),,$(CHECK_NETLIST) scripts/four_state.sv) > $(CHECK_OUT)/four_state.log 2>&1 \
	  || (tail -25 $(CHECK_OUT)/four_state.log; exit 1)
	grep -E 'samples|FOUR STATE' $(CHECK_OUT)/four_state.log

# ----------------------------------------------------------------------------
# Register port under clk_cfg reset
# ----------------------------------------------------------------------------

PORT_TEST_OUT      ?= $(BUILD)/port-tests
PORT_PHASE_TESTS   ?= port_reset_write cut_start_write
PORT_REGISTER_TESTS ?= irq_once old_done

.PHONY: port-tests

# The tests of the phase bench and of the register file bench that meet the
# register port with a clk_cfg reset, on the RTL of CHECK_RTL_LIST. Every run
# is made, and the target fails if any run fails or prints no verdict.
port-tests:
	rm -rf $(PORT_TEST_OUT)
	mkdir -p $(PORT_TEST_OUT)
	status=0; \
	for test in $(PORT_PHASE_TESTS); do \
	  $(call simulate,mru_tb_phases,$(CELL_MODELS),$(CHECK_RTL_LIST),tb/mru_tb_phases.sv +incdir+tb +test=$$test) \
	    > $(PORT_TEST_OUT)/$$test.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(PORT_TEST_OUT)/$$test.log || status=1; \
	  echo "$$test: $$(grep -oE '^BENCH (PASS|FAIL)' $(PORT_TEST_OUT)/$$test.log || echo 'BENCH FAIL, no verdict')"; \
	done; \
	for test in $(PORT_REGISTER_TESTS); do \
	  $(call simulate,mru_regs_tb,$(CELL_MODELS),$(CHECK_RTL_LIST),tb/mru_regs_tb.sv +test=$$test) \
	    > $(PORT_TEST_OUT)/$$test.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(PORT_TEST_OUT)/$$test.log || status=1; \
	  echo "$$test: $$(grep -oE '^BENCH (PASS|FAIL)' $(PORT_TEST_OUT)/$$test.log || echo 'BENCH FAIL, no verdict')"; \
	done; \
	exit $$status
