# ============================================================================
# unit.mk : payload store unit test
# ============================================================================

STORE_BUILD := $(BUILD)/unit/store
STORE_RTL   := rtl/fh_pkg.sv rtl/fh_store_banks.sv rtl/fh_read_schedule.sv \
               rtl/fh_entry_slice.sv rtl/fh_read_engine.sv rtl/fh_store_writer.sv rtl/fh_frame_table.sv \
               rtl/fh_count_engine.sv rtl/fh_reclaimer.sv rtl/fh_dp_control.sv rtl/fh_reset_copy.sv rtl/fh_store.sv

# The second build has a frame table of 24 slots, so that slot exhaustion
# can be reached before the ring fills.
.PHONY: unit-store
unit-store:
	@for limit in 2048 24; do \
	  mkdir -p $(STORE_BUILD)/slots$$limit; \
	  verilator --binary --timing --timescale 1ns/1ps -Wall -DSIM -GSLOT_LIMIT=$$limit \
	    --top-module tb_store -Mdir $(STORE_BUILD)/slots$$limit -o tb_store \
	    $(STORE_RTL) tests/unit/store/tb_store.sv || exit 1; \
	  $(STORE_BUILD)/slots$$limit/tb_store || exit 1; \
	done
