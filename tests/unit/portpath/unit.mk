# =============================================================================
# unit.mk : message builder, filters, queues and retimers unit test
# =============================================================================

PORTPATH_BUILD := $(BUILD)/unit/portpath
PORTPATH_RTL   := rtl/fh_pkg.sv rtl/fh_broadcast_pkg.sv rtl/fh_airtime.sv \
                  rtl/fh_builder.sv rtl/fh_filter.sv rtl/fh_retimer.sv \
                  rtl/fh_port_queue.sv rtl/fh_reset_copy.sv rtl/fh_portpath.sv
PORTPATH_TB    := tests/unit/portpath/tb_portpath.sv

UNIT_TARGETS += unit-portpath

# An assertion's $error in the RTL stops the run with a non-zero status,
# because Verilator's error limit is left at its default of 1.
.PHONY: unit-portpath
unit-portpath:
	mkdir -p $(PORTPATH_BUILD)
	verilator --binary --timing -j 4 --top-module tb_portpath --timescale 1ps/1ps \
	  -Wno-WIDTH \
	  -Mdir $(PORTPATH_BUILD)/obj $(PORTPATH_RTL) $(PORTPATH_TB) \
	  > $(PORTPATH_BUILD)/build.log 2>&1 \
	  || (cat $(PORTPATH_BUILD)/build.log; exit 1)
	$(PORTPATH_BUILD)/obj/Vtb_portpath > $(PORTPATH_BUILD)/run.log 2>&1; status=$$?; \
	  cat $(PORTPATH_BUILD)/run.log; exit $$status
