# ============================================================================
# top.mk : top-level testbench on the reference model's streams
# ============================================================================

TB_BUILD    := $(BUILD)/tb
TB_SIM      := $(TB_BUILD)/obj/Vtb_top
TB_SOURCES  := $(RTL_FILES) tests/top/tb_top.sv
TB_JOBS     ?= 8
TB_RUN      := tests/top/run_case.sh

# The PLL model divides the reference period by 10 and 7.2, so the RTL gets
# femtosecond precision. At 1 ps a 100 ppm offset of the tx clock rounds away.
# Every variable without a declared initial value, and every X assignment,
# takes its value from +verilator+rand+reset at run time: 0 by default, random
# with +verilator+rand+reset+2 and +verilator+seed+N.
TB_VERILATOR := verilator --binary --timing -DSIM --timescale 1ns/1fs --threads 1 \
                --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 -j 8

TB_CASES := full_rate filtered_mix early_late_dup_corrupt interleaved_classes \
            latency_idle_1522 bad_fcs_queued corrupt_seqid du_fast_ref_slow du_slow \
            du_loss_midframe
TB_LIST  := tests/top/ci_cases.txt

.PHONY: tb tb-build fullrate fullsecond tb-smoke-netlist tb-x tb-x-planted tb-selftest latency-sweep

# ============================================================================
# Model build
# ============================================================================

# The model is rebuilt when the content of a source changes, not its date
tb-build:
	@mkdir -p $(TB_BUILD)
	$(STAGE) tb_build_$(subst /,_,$(TB_BUILD)) $(STAMPS) --in $(TB_SOURCES) tests/top/top.mk \
	  --out $(TB_SIM) -- bash -c '$(TB_VERILATOR) --top-module tb_top $(abspath $(TB_SOURCES)) \
	  -Mdir $(abspath $(TB_BUILD))/obj -o Vtb_top > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }'

# ============================================================================
# Cases: name, stream and plus-arguments, one a line, run side by side
# ============================================================================

# usage: $(call tb_run,LIST,OUT_DIR)
define tb_run
	@xargs -P $(TB_JOBS) -L 1 $(TB_RUN) $(TB_SIM) $(2) < $(1) > $(2).results; \
	cat $(2).results; \
	python3 tests/top/tally.py $(1) $(2).results tests/top/known_failures.txt $(2)
endef

tb: tb-build
	@mkdir -p $(TB_BUILD)/cases
	@for name in $(TB_CASES); do echo "$$name tests/cases/$$name.stream"; done \
	  > $(TB_BUILD)/cases.list
	@grep -v '^[[:space:]]*#' $(TB_LIST) | grep . >> $(TB_BUILD)/cases.list || true
	$(call tb_run,$(TB_BUILD)/cases.list,$(TB_BUILD)/cases)

# The two full-size streams too large to commit are written by the generator
# into the testbench's own folder
TB_FULL_CASES := $(TB_BUILD)/full_streams

fullrate: tb-build
	@mkdir -p $(TB_BUILD)/full $(TB_FULL_CASES)
	$(STAGE) full_streams $(STAMPS) --in tools/gen_streams.py $(wildcard refmodel/fhref/*.py) \
	  --out $(TB_FULL_CASES)/full_rate_5ms.expect $(TB_FULL_CASES)/du_fast_ref_slow_long.expect -- \
	  python3 tools/gen_streams.py --full --out $(TB_FULL_CASES) full_rate_5ms du_fast_ref_slow_long
	@echo "full_rate_5ms $(TB_FULL_CASES)/full_rate_5ms.stream" > $(TB_BUILD)/full.list
	@echo "min_flood_lifetime tests/cases/min_flood_lifetime.stream" >> $(TB_BUILD)/full.list
	@echo "du_fast_ref_slow_long $(TB_FULL_CASES)/du_fast_ref_slow_long.stream" >> $(TB_BUILD)/full.list
	$(call tb_run,$(TB_BUILD)/full.list,$(TB_BUILD)/full)

# The CI cases with a shortened second, run again with the real one. Each
# simulates one or two seconds, which takes hours, so the wall-time limit
# of a case is raised.
TB_FULL_SECOND       := $(TB_BUILD)/full_second_streams
TB_FULL_SECOND_CASES := time_step_full pps_loss_full tx_reset_need_sec_full timebase_pps_glitch_full

fullsecond: export TB_TIME_LIMIT = 36000
fullsecond: tb-build
	@mkdir -p $(TB_BUILD)/full_second $(TB_FULL_SECOND)
	python3 tools/gen_streams.py --full --out $(TB_FULL_SECOND) $(TB_FULL_SECOND_CASES)
	@for name in $(TB_FULL_SECOND_CASES); do \
	  echo "$$name $(TB_FULL_SECOND)/$$name.stream +progress_us=10000"; done > $(TB_BUILD)/full_second.list
	$(call tb_run,$(TB_BUILD)/full_second.list,$(TB_BUILD)/full_second)

# ============================================================================
# Same-bit latency sweep of selective copies
# ============================================================================

# Every section of every copy is found by its bytes among the DU frames, and
# a case fails when one leaves more than TB_LATENCY_NS after it arrived. The
# ten worst frames of both cases are listed after the verdicts.
TB_LATENCY_NS  ?= 10000
TB_SWEEP_CASES := latency_sweep_narrow latency_sweep_wide

latency-sweep: tb-build
	@mkdir -p $(TB_BUILD)/sweep
	@for name in $(TB_SWEEP_CASES); do \
	  echo "$$name tests/cases/$$name.stream +latency=$(TB_LATENCY_NS)"; \
	done > $(TB_BUILD)/sweep.list
	@xargs -P $(TB_JOBS) -L 1 $(TB_RUN) $(TB_SIM) $(TB_BUILD)/sweep < $(TB_BUILD)/sweep.list \
	  > $(TB_BUILD)/sweep.results; status=$$?; \
	cat $(TB_BUILD)/sweep.results; \
	for name in $(TB_SWEEP_CASES); do \
	  grep -h 'tb_top: latency of [0-9]' $(TB_BUILD)/sweep/$$name/sim.log | sed "s/^tb_top:/$$name:/" \
	  || { echo "$$name: no latency summary"; status=1; }; \
	  grep -h 'tb_top: latency of port' $(TB_BUILD)/sweep/$$name/sim.log | sed "s/^tb_top: latency of/  /"; \
	done; \
	echo "worst frames:"; \
	grep -h '^tb_top: latency [0-9]' $(TB_BUILD)/sweep/*/sim.log | sort -k3,3 -g -r | head -10; \
	above=$$(grep -h '^tb_top: latency [0-9]' $(TB_BUILD)/sweep/*/sim.log \
	  | awk -v limit=$(TB_LATENCY_NS) '$$3 * 1000 > limit' | wc -l); \
	total=$$(grep -h '^tb_top: latency [0-9]' $(TB_BUILD)/sweep/*/sim.log | wc -l); \
	echo "$$above of $$total frames have a section above $(TB_LATENCY_NS) ns"; \
	exit $$status

# ============================================================================
# Planted faults, each of which a check must catch
# ============================================================================

tb-selftest: tb-build
	tests/top/selftest.sh $(TB_SIM) $(TB_BUILD)/selftest tests/cases/latency_idle_1522.stream \
	  tests/cases/full_rate.stream tests/cases/du_loss_midframe.stream
	tests/top/selftest_regs.sh $(TB_SIM) $(TB_BUILD)/selftest_regs

# ============================================================================
# Smoke case on the synthesized netlist
# ============================================================================

# The logic cells come from yosys's own models. Its DP16KD is a black box,
# so cells_sim.v is left out and ecp5_models.sv supplies the block RAM with
# the PLL, DDR, delay and multiplier cells. The build takes about twenty
# minutes, so it is kept at -O1.
TB_SMOKE       := latency_idle_1522
TB_SYNTH_JSON  := $(BUILD)/synth/fh_top.json
TB_NETLIST     := $(TB_BUILD)/netlist/fh_top_netlist.v
TB_NETLIST_SIM := $(TB_BUILD)/netlist/obj/Vtb_top

$(TB_NETLIST): $(TB_SYNTH_JSON)
	@mkdir -p $(dir $@)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

$(TB_NETLIST_SIM): $(TB_NETLIST) tests/top/tb_top.sv tests/top/ecp5_models.sv
	verilator --binary --timing -DTB_NETLIST --timescale 1ns/1fs --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 -j 8 -I$(YOSYS_DATDIR)/ecp5 --top-module tb_top \
	  $(abspath rtl/fh_pkg.sv tests/top/ecp5_models.sv) $(YOSYS_DATDIR)/ecp5/common_sim.vh \
	  $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v \
	  $(abspath $(TB_NETLIST) tests/top/tb_top.sv) \
	  -Mdir $(abspath $(dir $@)) -o Vtb_top > $(TB_BUILD)/netlist/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/netlist/build.log; exit 1; }

tb-smoke-netlist: synth
	$(MAKE) --no-print-directory $(TB_NETLIST_SIM)
	$(TB_RUN) $(TB_NETLIST_SIM) $(TB_BUILD)/netlist/cases $(TB_SMOKE) tests/cases/$(TB_SMOKE).stream

# ============================================================================
# Four-state run in Icarus
# ============================================================================

# Icarus cannot parse the RTL (typed assignment patterns, packed array
# parameters), so yosys elaborates it first, without mapping it to cells.
# The run stops after TB_X_NS of simulated time. The planted X on the RU
# data, an X on MISO and MISO driven while CS_N is high must each be caught.
TB_X    := $(TB_BUILD)/x
TB_X_NS ?= 200000

$(TB_X)/fh_top_elab.v: $(RTL_FILES)
	@mkdir -p $(TB_X)
	yosys -q -l $(TB_X)/elaborate.log -p "read_slang -v $(ECP5_BB) --top fh_top $(RTL_FILES); \
	  hierarchy -top fh_top; proc; flatten; opt_clean; write_verilog -noattr $@" > /dev/null

$(TB_X)/tb_top.vvp: $(TB_X)/fh_top_elab.v tests/top/tb_top.sv tests/top/ecp5_models.sv
	iverilog -g2012 -DTB_NETLIST -o $@ rtl/fh_pkg.sv tests/top/ecp5_models.sv \
	  $(YOSYS_DATDIR)/simlib.v $< tests/top/tb_top.sv > $(TB_X)/compile.log 2>&1 \
	  || { grep -v warning $(TB_X)/compile.log | head -40; exit 1; }

TB_X_RUN = vvp -n $(TB_X)/tb_top.vvp +stream=tests/cases/$(TB_SMOKE).stream \
           +expect=tests/cases/$(TB_SMOKE).expect +capture=$(TB_X)/$(1).capture \
           +stop_after=$(TB_X_NS) $(2) > $(TB_X)/$(1).log 2>&1

# A planted uninitialized register: the transmit MAC's frame_active loses its
# reset, so TX_CTL starts unknown and the run without a planted pin fault must
# stop on it.
TB_X_PLANT := $(TB_X)/planted

$(TB_X_PLANT)/fh_top_elab.v: $(RTL_FILES)
	@mkdir -p $(TB_X_PLANT)/rtl
	cp $(RTL_FILES) $(TB_X_PLANT)/rtl/
	sed -i '/if (rst) begin/,/end/{/frame_active *<= 1.b0;/d}' $(TB_X_PLANT)/rtl/fh_tx_mac.sv
	test $$(diff rtl/fh_tx_mac.sv $(TB_X_PLANT)/rtl/fh_tx_mac.sv | grep -c '^<') -eq 1
	yosys -q -l $(TB_X_PLANT)/elaborate.log -p "read_slang -v $(ECP5_BB) --top fh_top \
	  $(addprefix $(TB_X_PLANT)/,$(RTL_FILES)); hierarchy -top fh_top; proc; flatten; opt_clean; \
	  write_verilog -noattr $@" > /dev/null

$(TB_X_PLANT)/tb_top.vvp: $(TB_X_PLANT)/fh_top_elab.v tests/top/tb_top.sv tests/top/ecp5_models.sv
	iverilog -g2012 -DTB_NETLIST -o $@ rtl/fh_pkg.sv tests/top/ecp5_models.sv \
	  $(YOSYS_DATDIR)/simlib.v $< tests/top/tb_top.sv > $(TB_X_PLANT)/compile.log 2>&1 \
	  || { grep -v warning $(TB_X_PLANT)/compile.log | head -40; exit 1; }

tb-x-planted: $(TB_X_PLANT)/tb_top.vvp
	@vvp -n $< +stream=tests/cases/$(TB_SMOKE).stream +expect=tests/cases/$(TB_SMOKE).expect \
	  +capture=$(TB_X_PLANT)/run.capture +stop_after=$(TB_X_NS) > $(TB_X_PLANT)/run.log 2>&1; \
	if grep -q 'FATAL.*TXD or TX_CTL unknown' $(TB_X_PLANT)/run.log; then \
	  echo "PASS planted uninitialized register caught: $$(grep -m1 -o 'port [0-9]* TXD or TX_CTL unknown at [0-9.]* ns' $(TB_X_PLANT)/run.log)"; \
	else echo "FAIL planted uninitialized register not caught, see $(TB_X_PLANT)/run.log"; exit 1; fi

tb-x: $(TB_X)/tb_top.vvp
	@$(call TB_X_RUN,clean,) && grep -q 'no unknown output' $(TB_X)/clean.log \
	  && echo "PASS four-state run, $$(grep 'stopped at' $(TB_X)/clean.log | sed 's/.*stopped/stopped/')" \
	  || { echo "FAIL four-state run:"; grep -v '^VCD\|warning' $(TB_X)/clean.log | tail -3; exit 1; }
	@for entry in 'unknown:TXD or TX_CTL unknown' 'miso:MISO is unknown' \
	              'miso_driven:MISO driven'; do \
	  fault=$${entry%%:*}; message=$${entry#*:}; \
	  $(call TB_X_RUN,$$fault,+plant=$$fault); \
	  if grep -q "FATAL.*$$message" $(TB_X)/$$fault.log; then \
	    echo "PASS planted $$fault caught: $$message"; \
	  else echo "FAIL planted $$fault not caught, see $(TB_X)/$$fault.log"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory tb-x-planted
