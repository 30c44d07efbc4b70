# ============================================================================
# unit.mk : read schedule unit test, 10 and 11 requesters
# ============================================================================

SCHED_BUILD := $(BUILD)/unit/sched
SCHED_RTL   := rtl/fh_pkg.sv rtl/fh_store_banks.sv rtl/fh_read_schedule.sv rtl/fh_read_engine.sv

.PHONY: unit-sched
unit-sched:
	@for n in 10 11; do \
	  mkdir -p $(SCHED_BUILD)/r$$n; \
	  verilator --binary --timing --timescale 1ns/1ps -Wall -DSIM -GREQUESTERS=$$n --top-module tb_sched \
	    -Mdir $(SCHED_BUILD)/r$$n -o tb_sched $(SCHED_RTL) tests/unit/sched/tb_sched.sv || exit 1; \
	  $(SCHED_BUILD)/r$$n/tb_sched || exit 1; \
	done
