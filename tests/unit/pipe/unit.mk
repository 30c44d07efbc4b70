# ============================================================================
# unit.mk : registered FIFO stage unit test
# ============================================================================

PIPE_BUILD := $(BUILD)/unit/pipe

.PHONY: unit-pipe
unit-pipe:
	mkdir -p $(PIPE_BUILD)
	verilator --binary --timing -Wall -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-BLKSEQ --top-module tb_pipe --timescale 1ns/1ps \
	  -Mdir $(PIPE_BUILD)/obj rtl/fh_pipe.sv tests/unit/pipe/tb_pipe.sv \
	  > $(PIPE_BUILD)/build.log 2>&1 || (cat $(PIPE_BUILD)/build.log; exit 1)
	$(PIPE_BUILD)/obj/Vtb_pipe
