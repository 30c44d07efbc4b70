# ============================================================================
# unit.mk : time base and dp time unit tests
# ============================================================================

TIMEBASE_BUILD := $(BUILD)/unit/timebase
TIMEBASE_TESTS := timebase_ref_50ppm timebase_step timebase_pps_loss timebase_need_sec \
                  timebase_trim
TIMEBASE_FLAGS := --binary --timing --no-sched-zero-delay --timescale 1ns/1fs -j 8 \
                  -CFLAGS -O2

UNIT_TARGETS += unit-timebase

# The time base tests share one binary and run side by side
.PHONY: unit-timebase
unit-timebase:
	mkdir -p $(TIMEBASE_BUILD)
	verilator $(TIMEBASE_FLAGS) --top-module tb_timebase -Mdir $(TIMEBASE_BUILD)/obj \
	  -o tb_timebase rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_timebase.sv \
	  tests/unit/timebase/tb_timebase.sv > $(TIMEBASE_BUILD)/build.log 2>&1 \
	  || (cat $(TIMEBASE_BUILD)/build.log; exit 1)
	verilator $(TIMEBASE_FLAGS) --top-module tb_time_dp -Mdir $(TIMEBASE_BUILD)/obj_dp \
	  -o tb_time_dp rtl/fh_pkg.sv rtl/fh_sync_bit.sv rtl/fh_reset_copy.sv rtl/fh_cfg_sync.sv rtl/fh_timebase.sv \
	  rtl/fh_time_dp.sv tests/unit/timebase/tb_time_dp.sv > $(TIMEBASE_BUILD)/build_dp.log 2>&1 \
	  || (cat $(TIMEBASE_BUILD)/build_dp.log; exit 1)
	status=0; pids=""; \
	for test in $(TIMEBASE_TESTS); do \
	  $(TIMEBASE_BUILD)/obj/tb_timebase +test=$$test > $(TIMEBASE_BUILD)/$$test.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(TIMEBASE_BUILD)/obj_dp/tb_time_dp > $(TIMEBASE_BUILD)/time_dp.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for test in $(TIMEBASE_TESTS) time_dp; do \
	  echo "$$test: $$(grep -E 'passed, [0-9]+ failed' $(TIMEBASE_BUILD)/$$test.log || echo 'no result')"; \
	  grep -E "FAIL|Fatal|Error" $(TIMEBASE_BUILD)/$$test.log || true; \
	done; \
	exit $$status
