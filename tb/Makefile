SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

ROOT  := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
JOBS  ?= 2

# SOURCES
# The RTL list is derived as the repository Makefile derives it: packages first, then every
# other file under rtl/. RTL_OVERRIDE names copies that replace the RTL file of the same
# name, which is how a planted fault is run.
RTL_DIR   ?= $(ROOT)/rtl
PACKAGES  := $(RTL_DIR)/common/nf_pkg.sv \
             $(sort $(filter-out $(RTL_DIR)/common/nf_pkg.sv,$(wildcard $(RTL_DIR)/*/*_pkg.sv)))
RTL_ALL   := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*/*.sv)))
RTL_OVERRIDE ?=
RTL       := $(filter-out $(foreach f,$(RTL_OVERRIDE),%/$(notdir $(f))),$(RTL_ALL)) $(RTL_OVERRIDE)
SIM_MODELS := $(sort $(wildcard $(ROOT)/tb/sim/*.sv))
TB_SOURCES := models/rgmii_phy.sv models/usb245_fifo.sv models/mdio_phys.sv top/tb_top.sv
TB_CPP     := models/tb_bench.cpp models/tb_frames.cpp
MODEL_LIB  := $(BUILD)/model/libnfmodel.a

# TESTS
# Every file of tests/cases/conn runs as case_<name>, except the two that named tests run
# with further checks.
CASE_DIR   := $(ROOT)/tests/cases/conn
CONN_CASES := $(sort $(basename $(notdir $(wildcard $(CASE_DIR)/*.txt))))
CASE_TESTS := $(addprefix case_,$(filter-out shared_bucket_inserts pending_insert_synack,$(CONN_CASES)))
CI_TESTS := top_smoke line_rate_stall rx_errors class_actions path_config_errors \
            acl_denied_syn lookup_close_paths long_lived_refresh expiry_straddle \
            shared_bucket_inserts syn_flood_walks server_two_pools server_outbound_pair \
            client_port_two_services vrrp_mac_both_segments \
            reset_rx_traffic reset_tx_traffic reset_sram_traffic reset_core_traffic \
            reset_host_traffic reset_rx_first_access reset_tx_first_access \
            reset_sram_first_access reset_core_first_access reset_host_first_access \
            clock_drift_short pending_insert_synack tx_pll_loss_latch sram_reset_torn_insert \
            acl_update_under_traffic sweep_insert_race phy_clock_loss link_down_flush \
            watchdog_port_stall watchdog_ingress_stall core_pll_unlock power_up_sequence \
            injection_order injection_short exception_token_bucket bridge_protocol reg_decoder \
            table_write_race host_delete_race host_delete_open_lookups l2_learn_host_race \
            counter_read_race queue_cap_lower mdio_transactions parity_abort tx_reset_abort \
            ecc_errors $(CASE_TESTS)
# The longest tests start first, so that four processes finish close together.
LONG_TESTS := reset_sram_traffic case_reset_clears_recent case_reset_invalidates_table \
              sram_reset_torn_insert reset_core_traffic reset_core_first_access core_pll_unlock
CI_ORDER   := $(LONG_TESTS) $(filter-out $(LONG_TESTS),$(CI_TESTS))
# Runs too long for CI: each needs many milliseconds of simulated time.
FULL_TESTS := syn_flood_full clock_offset_worst watchdog_timing_full line_rate_64k

# CI tests expected to fail, one a line with its reason
KNOWN_FAILURES := $(CURDIR)/known_failures.txt

# Wall-clock limit of one test, seconds
TEST_TIMEOUT ?= 900

# Corner of the SRAM interface budget that the SRAM pair models apply, slow or fast
SRAM_CORNER ?= slow

SIM := $(BUILD)/obj/Vtb_top

.PHONY: all ci full list build run known clean FORCE

all: ci

list:
	@echo "ci:   $(CI_TESTS)"
	@echo "full: $(FULL_TESTS)"

# BUILD
$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model/ref lib BUILD=$(BUILD)/model

$(SIM): $(RTL) $(SIM_MODELS) $(TB_SOURCES) $(TB_CPP) tests/tb_tests.svh \
        models/tb_frames.h $(MODEL_LIB)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --top-module tb_top -Mdir $(BUILD)/obj \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique \
	  +incdir+$(CURDIR)/tests \
	  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/ref -I$(CURDIR)/models" \
	  -LDFLAGS "$(MODEL_LIB)" \
	  $(RTL) $(SIM_MODELS) $(TB_SOURCES) $(abspath $(TB_CPP)) \
	  > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

build: $(SIM)

# RUNS
# The simulator powers up once and forks one process per test, JOBS at a time. A test whose
# log has no PASS line failed, whatever stopped it: a check, a crash, a hang or the
# time-out. Each test prints one summary line.
comma := ,
empty :=
space := $(empty) $(empty)

define run_set
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/logs/results.txt $(foreach t,$(1),$(BUILD)/logs/$(t).log)
	@start=$$(date +%s); \
	$(SIM) +tests=$(subst $(space),$(comma),$(strip $(1))) +jobs=$(JOBS) +logdir=$(BUILD)/logs \
	  +timeout_s=$(TEST_TIMEOUT) +case_dir=$(CASE_DIR) +sram_corner=$(SRAM_CORNER) \
	  > $(BUILD)/logs/power_up.log 2>&1 || \
	  echo "tb: the power-up run failed, see $(BUILD)/logs/power_up.log"; \
	passed=0; \
	for t in $(1); do \
	  line=$$(grep -s -m1 "^TEST $$t " $(BUILD)/logs/$$t.log || true); \
	  if [ -z "$$line" ]; then line="TEST $$t FAIL  no result line (crash, time-out or no run)"; fi; \
	  echo "$$line" | cut -c1-400; \
	  case "$$line" in "TEST $$t PASS"*) passed=$$((passed + 1)); echo "$$t PASS" ;; \
	    *) echo "$$t FAIL" ;; esac >> $(BUILD)/logs/results.txt; \
	done; \
	echo "tb: $$passed of $(words $(1)) tests passed in $$(( $$(date +%s) - start )) s"
endef

# A failure not in the list, a listed test that passed, and a listed name that is not in the
# set all fail the target, so the list stays true.
define check_known
	@test -f $(KNOWN_FAILURES) || { echo "tb: $(KNOWN_FAILURES) is missing"; exit 1; }
	@status=0; \
	entries=$$(grep -v '^[[:space:]]*$$' $(KNOWN_FAILURES) || true); \
	listed=$$(echo "$$entries" | cut -s -d: -f1 | tr -d ' '); \
	echo "tb: known failures:"; \
	echo "$$entries" | sed 's/^/  /'; \
	if [ -n "$$entries" ] && echo "$$entries" | grep -qv ':'; then echo "tb: a known failure without a reason"; status=1; fi; \
	for t in $$listed; do \
	  grep -qx "$$t [A-Z]*" $(BUILD)/logs/results.txt || { echo "tb: listed test $$t is not in the set"; status=1; }; \
	  if grep -qx "$$t PASS" $(BUILD)/logs/results.txt; then echo "tb: listed test $$t passed, remove it from the list"; status=1; fi; \
	done; \
	while read -r t result; do \
	  if [ "$$result" != PASS ] && ! echo "$$listed" | grep -qx "$$t"; then \
	    echo "tb: $$t failed and is not a known failure"; status=1; fi; \
	done < $(BUILD)/logs/results.txt; \
	test "$$(wc -l < $(BUILD)/logs/results.txt)" -eq "$(words $(1))" || { echo "tb: results missing"; status=1; }; \
	exit $$status
endef

ci: $(SIM)
	$(call run_set,$(CI_ORDER))
	$(call check_known,$(CI_TESTS))

# The list checked against the results of the last CI run, without running it again
known:
	$(call check_known,$(CI_TESTS))

full: $(SIM)
	$(call run_set,$(FULL_TESTS))
	@! grep -q FAIL $(BUILD)/logs/results.txt

# A chosen set: make run TESTS="top_smoke rx_errors"
TESTS ?= top_smoke
run: $(SIM)
	$(call run_set,$(TESTS))
	@! grep -q FAIL $(BUILD)/logs/results.txt

# NETLIST SMOKE TEST
# The synthesized netlist runs in lockstep beside the RTL, and every output pin and every
# tristate drive of the two must match while the test passes its own checks. The default
# netlist is the one that make synth keeps up to date.
NETLIST         ?= $(ROOT)/build/synth/canopy_nf.json
NETLIST_BUILD   := $(BUILD)/netlist
NETLIST_SIM     := $(NETLIST_BUILD)/obj/Vtb_top
NETLIST_TESTS   ?= top_smoke
NETLIST_JOBS    ?= 3

# Wall-clock limit of one test with its power-up, seconds
NETLIST_TIMEOUT ?= 3600

.PHONY: netlist-smoke

ifeq ($(NETLIST),$(ROOT)/build/synth/canopy_nf.json)
$(NETLIST): FORCE
	$(MAKE) -C $(ROOT) synth
endif

# The netlist's pads on these pins are compared by their drive, not by the pin's value.
NETLIST_SHARED := sram_a_dq:72 sram_b_dq:72 usb_d:8 mdio:2 mdc:2 phy_reset_n:8

$(NETLIST_BUILD)/drives.svh: $(NETLIST) netlist/convert.sh netlist/io_map.v netlist/lut_map.v \
                             netlist/drives.py
	netlist/convert.sh $(NETLIST) canopy_nf canopy_nf_netlist $(NETLIST_BUILD) $(NETLIST_SHARED)

# The model is compiled at -O1, and its start-up code, which runs once, at -O0.
NETLIST_MODELS := netlist/ecp5_bram_sim.sv netlist/nf_netlist_lockstep.sv

$(NETLIST_SIM): $(RTL) $(SIM_MODELS) $(TB_SOURCES) $(TB_CPP) tests/tb_tests.svh models/tb_frames.h \
                $(MODEL_LIB) $(NETLIST_BUILD)/drives.svh $(NETLIST_MODELS)
	verilator --binary --timing -j $(NETLIST_JOBS) --top-module tb_top -Mdir $(NETLIST_BUILD)/obj \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique \
	  +incdir+$(CURDIR)/tests +incdir+$(NETLIST_BUILD) \
	  -CFLAGS "-std=c++17 -I$(ROOT)/model/ref -I$(CURDIR)/models" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  -LDFLAGS "$(MODEL_LIB)" \
	  -v $(shell yosys-config --datdir)/simcells.v \
	  $(RTL) $(SIM_MODELS) $(TB_SOURCES) $(abspath $(NETLIST_MODELS)) \
	  $(NETLIST_BUILD)/canopy_nf_netlist.v $(abspath $(TB_CPP)) \
	  > $(NETLIST_BUILD)/build.log 2>&1 || { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }

# Each test runs alone, power-up included, so that the time-out ends all of it. A test
# passes only with its PASS line and the lockstep check's summary in its log.
netlist-smoke: $(NETLIST_SIM)
	netlist/cell_check.sh $(NETLIST_BUILD)/cells
	@mkdir -p $(NETLIST_BUILD)/logs
	@failed=""; \
	for t in $(NETLIST_TESTS); do \
	  log=$(NETLIST_BUILD)/logs/$$t.log; \
	  start=$$(date +%s); \
	  timeout $(NETLIST_TIMEOUT) $(NETLIST_SIM) +test=$$t +case_dir=$(CASE_DIR) +sram_corner=$(SRAM_CORNER) \
	    > $$log 2>&1 || true; \
	  line=$$(grep -s -m1 "^TEST $$t " $$log || true); \
	  summary=$$(grep -s -m1 "^\[netlist\] compared" $$log || true); \
	  echo "$${line:-TEST $$t FAIL  no result line (crash, time-out or no run)}" | cut -c1-400; \
	  grep -s "^\[netlist\]" $$log | head -24 | cut -c1-400 || true; \
	  [ -n "$$summary" ] || echo "[netlist] no lockstep summary"; \
	  echo "netlist: $$t took $$(( $$(date +%s) - start )) s"; \
	  case "$$line" in "TEST $$t PASS"*) [ -n "$$summary" ] || failed="$$failed $$t" ;; \
	    *) failed="$$failed $$t" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist-smoke: FAIL:$$failed"; exit 1; fi; \
	echo "netlist-smoke: PASS"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/logs
