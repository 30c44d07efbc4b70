# =============================================================================
# unit.mk : DU MAC and section parser unit test
# =============================================================================

RX_BUILD := $(BUILD)/unit/rx
RX_RTL   := rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_async_fifo.sv rtl/fh_crc32.sv \
            rtl/fh_rgmii_rx.sv rtl/fh_rx_mac.sv rtl/fh_rx_parser.sv rtl/fh_reset_copy.sv rtl/fh_rx.sv

.PHONY: unit-rx
unit-rx:
	mkdir -p $(RX_BUILD)
	python3 tests/unit/rx/gen_frames.py $(RX_BUILD)/frames.txt > $(RX_BUILD)/frames.log
	verilator --binary --timing -j 4 --top-module tb_rx --timescale 1ps/1ps \
	  -DSIM +define+FH_CDC_JITTER -Wno-INITIALDLY -Wno-ZERODLY \
	  -Mdir $(RX_BUILD)/obj $(RX_RTL) tests/unit/rx/tb_rx.sv > $(RX_BUILD)/build.log 2>&1 \
	  || (cat $(RX_BUILD)/build.log; exit 1)
	$(RX_BUILD)/obj/Vtb_rx +frames=$(RX_BUILD)/frames.txt > $(RX_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(RX_BUILD)/run.log; exit $$status
