# ============================================================================
# unit.mk : ctl unit testbench
# ============================================================================

CTL_BUILD := $(BUILD)/unit/ctl
CTL_RTL   := rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_sync_pulse.sv rtl/fh_reset_copy.sv rtl/fh_cfg_sync.sv rtl/fh_cfg_mirror.sv \
             rtl/fh_reset_sync.sv rtl/fh_ctl.sv rtl/fh_spi_slave.sv rtl/fh_regfile.sv \
             rtl/fh_reg_bridge.sv rtl/fh_counter_bank.sv rtl/fh_history.sv \
             rtl/fh_history_reader.sv rtl/fh_mdio.sv rtl/fh_clock_monitor.sv
CTL_TB    := tests/unit/ctl/mdio_phy.sv tests/unit/ctl/bank_bench.sv tests/unit/ctl/wait_bench.sv \
             tests/unit/ctl/tb_ctl.sv

# The RTL is linted with every warning on. The testbench waivers cover only
# its own style: timing controls, initial-block assignments, int widths.
CTL_TB_WAIVERS := -Wno-INITIALDLY -Wno-ZERODLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

UNIT_TARGETS += unit-ctl

.PHONY: unit-ctl
unit-ctl:
	mkdir -p $(CTL_BUILD)
	verilator --lint-only -Wall $(filter-out rtl/fh_reset_sync.sv,$(CTL_RTL)) --top-module fh_ctl
	verilator --lint-only -Wall rtl/fh_pkg.sv rtl/fh_counter_bank.sv --top-module fh_counter_bank -GLINES=184
	verilator --binary --timing -j 8 --top-module tb_ctl --timescale 1ps/1ps $(CTL_TB_WAIVERS) \
	  +define+FH_CDC_JITTER -Mdir $(CTL_BUILD)/obj $(CTL_RTL) $(CTL_TB) > $(CTL_BUILD)/build.log 2>&1 \
	  || (cat $(CTL_BUILD)/build.log; exit 1)
	$(CTL_BUILD)/obj/Vtb_ctl > $(CTL_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(CTL_BUILD)/run.log; exit $$status
