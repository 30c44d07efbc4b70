# ============================================================================
# unit.mk : transmit port unit test
# ============================================================================

TXPORT_BUILD := $(BUILD)/unit/txport
TXPORT_RTL   := rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_cfg_sync.sv rtl/fh_async_fifo.sv \
                rtl/fh_crc32.sv rtl/fh_seq_ids.sv rtl/fh_launch_gate.sv rtl/fh_tx_mac.sv \
                rtl/fh_tx_copy_track.sv rtl/fh_rgmii_tx.sv rtl/fh_txport.sv

UNIT_TARGETS += unit-txport

.PHONY: unit-txport
unit-txport:
	mkdir -p $(TXPORT_BUILD)
	verilator --binary --timing -DSIM --timescale 1ns/1ps --top-module tb_txport -j 8 \
	  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-IMPLICITSTATIC \
	  -Mdir $(TXPORT_BUILD)/obj -o tb_txport \
	  $(TXPORT_RTL) tests/unit/txport/tb_txport.sv > $(TXPORT_BUILD)/build.log 2>&1 \
	  || (cat $(TXPORT_BUILD)/build.log; exit 1)
	$(TXPORT_BUILD)/obj/tb_txport > $(TXPORT_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(TXPORT_BUILD)/run.log; exit $$status
