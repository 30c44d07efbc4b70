# =============================================================================
# unit.mk : crossing blocks unit test
# =============================================================================

CDC_BUILD := $(BUILD)/unit/cdc
CDC_RTL   := rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_sync_pulse.sv \
             rtl/fh_reset_copy.sv rtl/fh_cfg_sync.sv rtl/fh_cfg_mirror.sv rtl/fh_async_fifo.sv
CDC_TB    := tests/unit/cdc/fifo_bench.sv tests/unit/cdc/pulse_bench.sv \
             tests/unit/cdc/cfg_bench.sv tests/unit/cdc/mirror_bench.sv \
             tests/unit/cdc/tb_cdc.sv

.PHONY: unit-cdc
unit-cdc:
	mkdir -p $(CDC_BUILD)
	verilator --binary --timing -j 4 --top-module tb_cdc --timescale 1ps/1ps \
	  -Wno-INITIALDLY -Wno-ZERODLY +define+FH_CDC_JITTER \
	  -Mdir $(CDC_BUILD)/obj $(CDC_RTL) $(CDC_TB) > $(CDC_BUILD)/build.log 2>&1 \
	  || (cat $(CDC_BUILD)/build.log; exit 1)
	$(CDC_BUILD)/obj/Vtb_cdc > $(CDC_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(CDC_BUILD)/run.log; exit $$status
