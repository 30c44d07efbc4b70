# ============================================================================
# unit.mk : entry slice unit test
# ============================================================================

SLICE_BUILD := $(BUILD)/unit/slice
SLICE_RTL   ?= rtl/fh_entry_slice.sv

.PHONY: unit-slice
unit-slice:
	mkdir -p $(SLICE_BUILD)
	verilator --binary --timing -j 3 -Wall -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-BLKSEQ \
	  --top-module tb_slice --timescale 1ns/1ps -Mdir $(SLICE_BUILD)/obj \
	  $(SLICE_RTL) tests/unit/slice/tb_slice.sv \
	  > $(SLICE_BUILD)/build.log 2>&1 || (cat $(SLICE_BUILD)/build.log; exit 1)
	$(SLICE_BUILD)/obj/Vtb_slice > $(SLICE_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(SLICE_BUILD)/run.log; exit $$status
