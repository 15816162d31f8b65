SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/unit-tests
JOBS  ?= 2
SEED  ?= 1

MODEL_LIB := $(BUILD)/model/libnfmodel.a

VERILATOR := verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref

.PHONY: ci full conn-ci conn-io-ci conn-full acl-ci acl-full mac-ci mac-full clean FORCE

# EVERY UNIT
# Units without a long run repeat their short one in full.
UNIT_ci   := conn-ci conn-io-ci acl-ci mac-ci hash-ci buffer-ci host-ci parse-ci fwlb-ci l2-ci
UNIT_full := conn-full acl-full mac-full hash-ci buffer-ci host-ci parse-full fwlb-full l2-full
LOGS      := $(BUILD)/logs

# CI targets expected to fail, one a line with its reason
KNOWN_FAILURES := $(CURDIR)/known_failures.txt

# Each target runs in a make of its own with its output in a log, and leaves one result line.
# A target that stops for any reason (a check, a crash, the time-out, a failed build) fails.
# Verilator builds on one job here, because the runs themselves go side by side under -j.
$(LOGS)/%.result: FORCE | $(MODEL_LIB)
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory JOBS=1 $(notdir $*) > $(LOGS)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(notdir $*) $$result $$seconds" > $@; \
	printf '%-12s %s  %4d s\n' $(notdir $*) $$result $$seconds

# The short set fails on a failure that is not listed, on a listed target that passed, and on
# a listed name that is not in the set, so the list stays true. The long set fails on any
# failure.
ci full: $(MODEL_LIB)
	@test -f $(KNOWN_FAILURES) || { echo "unit: $(KNOWN_FAILURES) is missing"; exit 1; }
	@test -n "$(UNIT_$@)" || { echo "unit: no targets in the $@ set"; exit 1; }
	@rm -rf $(LOGS)/$@
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(foreach t,$(UNIT_$@),$(LOGS)/$@/$(t).result) || true; \
	echo "unit $@: $$(( $$(date +%s) - start )) s, logs in $(LOGS)/$@"
	@status=0; \
	cat $(LOGS)/$@/*.result 2>/dev/null > $(LOGS)/$@/results.txt || true; \
	for t in $(UNIT_$@); do \
	  grep -q "^$$t [A-Z]* [0-9]*$$" $(LOGS)/$@/results.txt || { echo "unit: $$t left no result"; status=1; }; \
	done; \
	if [ $@ = ci ]; then \
	  listed=$$({ grep -v '^[[:space:]]*\(#\|$$\)' $(KNOWN_FAILURES) || true; } | cut -d: -f1 | tr -d ' '); \
	  for t in $$listed; do \
	    echo " $(UNIT_ci) " | grep -q " $$t " || { echo "unit: listed target $$t is not in the set"; status=1; }; \
	    if grep -q "^$$t PASS" $(LOGS)/$@/results.txt; then echo "unit: listed target $$t passed, remove it from the list"; status=1; fi; \
	  done; \
	  while read -r t result seconds; do \
	    if [ "$$result" != PASS ]; then \
	      if echo "$$listed" | grep -qx "$$t"; then echo "unit: $$t failed, known: $$(grep "^$$t:" $(KNOWN_FAILURES) | cut -d: -f2-)"; \
	      else echo "unit: $$t failed and is not a known failure"; status=1; fi; \
	    fi; \
	  done < $(LOGS)/$@/results.txt; \
	else \
	  ! grep -q " FAIL " $(LOGS)/$@/results.txt || status=1; \
	fi; \
	echo "unit $@: $$(grep -c ' PASS ' $(LOGS)/$@/results.txt) of $(words $(UNIT_$@)) targets passed"; \
	if [ $$status != 0 ]; then echo "unit $@: FAIL"; exit 1; fi; \
	echo "unit $@: PASS"

FORCE:

# REFERENCE MODEL
# The library is built once ahead of the runs, so that parallel runs never rebuild it.
$(MODEL_LIB): $(wildcard $(ROOT)/model/ref/*.cpp $(ROOT)/model/ref/*.h)
	$(MAKE) -C $(ROOT)/model/ref lib BUILD=$(BUILD)/model
	@touch $@

# CONNECTION ENGINE
# Both profiles run on the project's I/O and pad models in tb/sim, whose DDR registers drive
# two edges after they sample, as the engine's read schedule expects.
CONN_RTL   := $(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/conn/nf_conn_pkg.sv \
              $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/conn/*.sv))
CONN_SIM   := $(ROOT)/tb/sim/sram_pair.sv $(ROOT)/tb/sim/ecp5_io_sim.sv $(ROOT)/tb/sim/ecp5_pad_sim.sv
CONN_TB    := $(ROOT)/tb/unit/conn/tb_conn.sv $(ROOT)/tb/unit/conn/conn_tb.cpp $(ROOT)/model/ref/conn_table.cpp

# Each profile has its own build, because the ci loop runs targets side by side.
$(BUILD)/conn/Vtb_conn $(BUILD)/conn-io/Vtb_conn: $(CONN_TB) $(CONN_RTL) $(CONN_SIM)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(CONN_RTL) $(CONN_SIM) $(CONN_TB) \
	  --top-module tb_conn -Mdir $(dir $@) -o Vtb_conn > $(dir $@)build.log 2>&1 || \
	  { tail -30 $(dir $@)build.log; exit 1; }

# The long profiles run at the slow corner of the SRAM interface budget and the short I/O
# profile at the fast one.
conn-ci: $(BUILD)/conn/Vtb_conn
	timeout 900 $< +profile=ci +seed=$(SEED) +sram_corner=slow

conn-io-ci: $(BUILD)/conn-io/Vtb_conn
	timeout 300 $< +profile=io +seed=$(SEED) +sram_corner=fast

conn-full: $(BUILD)/conn/Vtb_conn
	@status=0; \
	timeout 7200 $(BUILD)/conn/Vtb_conn +profile=full +seed=$(SEED) +sram_corner=slow || status=1; \
	timeout 300 $(BUILD)/conn/Vtb_conn +profile=io +seed=$(SEED) +sram_corner=fast || status=1; \
	exit $$status

# BUCKET HASH AND ECC
.PHONY: hash-ci

HASH_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/conn/nf_conn_pkg.sv $(ROOT)/rtl/conn/nf_ct_hash.sv \
            $(ROOT)/rtl/conn/nf_ecc72.sv

$(BUILD)/hash_ecc/Vtb_hash_ecc: hash_ecc/tb_hash_ecc.sv hash_ecc/hash_ecc_tb.cpp $(HASH_RTL) $(ROOT)/model/ref/conn_table.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref $(HASH_RTL) $(abspath hash_ecc/tb_hash_ecc.sv) \
	  $(abspath hash_ecc/hash_ecc_tb.cpp) $(ROOT)/model/ref/conn_table.cpp \
	  --top-module tb_hash_ecc -Mdir $(dir $@) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

hash-ci: $(BUILD)/hash_ecc/Vtb_hash_ecc
	timeout 300 $< +seed=$(SEED)

# ACL CLASSIFIER
ACL_RTL   := $(ROOT)/rtl/common/nf_pkg.sv $(wildcard $(ROOT)/rtl/acl/*.sv)
ACL_MODEL := $(addprefix $(ROOT)/model/ref/,acl_compile.cpp acl_model.cpp acl_linear.cpp)

$(BUILD)/acl%/Vnf_acl: acl/acl_tb.cpp $(ACL_RTL) $(ACL_MODEL)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style -GFIELDS=$* \
	  -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref $(ACL_RTL) $(abspath acl/acl_tb.cpp) $(ACL_MODEL) \
	  --top-module nf_acl -Mdir $(dir $@) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

acl-ci acl-full: acl-%: $(BUILD)/acl5/Vnf_acl $(BUILD)/acl6/Vnf_acl
	@status=0; \
	for fields in 5 6; do \
	  timeout 900 $(BUILD)/acl$$fields/Vnf_acl +fields=$$fields +profile=$* +seed=$(SEED) || status=1; \
	done; \
	exit $$status

# MAC PORT
MAC_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) \
           $(wildcard $(ROOT)/rtl/mac/*.sv) $(ROOT)/tb/sim/ecp5_io_sim.sv

$(BUILD)/mac/Vtb_mac: mac/tb_mac.sv $(MAC_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(MAC_RTL) $(abspath mac/tb_mac.sv) --top-module tb_mac -Mdir $(dir $@) -o Vtb_mac \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

mac-ci: $(BUILD)/mac/Vtb_mac
	timeout 900 $< +verilator+seed+$(SEED)

mac-full: $(BUILD)/mac/Vtb_mac
	timeout 7200 $< +full +verilator+seed+$(SEED)

# PACKET BUFFER AND EGRESS
.PHONY: buffer-ci

buffer-ci:
	@mkdir -p $(BUILD)/buffer
	@rtl="$(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/buffer/nf_buffer_pkg.sv \
	  $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/buffer/*.sv $(ROOT)/rtl/egress/*.sv))"; \
	$(VERILATOR) $$rtl $(abspath buffer/tb_buffer.sv) $(abspath buffer/buffer_ref.cpp) \
	  $(ROOT)/model/ref/egress.cpp $(ROOT)/model/ref/parse.cpp --top-module tb_buffer \
	  -Mdir $(BUILD)/buffer -o Vtb_buffer > $(BUILD)/buffer/build.log 2>&1 || \
	  { tail -30 $(BUILD)/buffer/build.log; exit 1; }
	timeout 600 $(BUILD)/buffer/Vtb_buffer +verilator+seed+$(SEED) | tee $(BUILD)/buffer/run.log
	@grep -qx PASS $(BUILD)/buffer/run.log || { echo "buffer-ci: FAIL: no PASS line"; exit 1; }

# HOST UNIT
.PHONY: host-ci

HOST_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/conn/nf_conn_pkg.sv \
            $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) $(wildcard $(ROOT)/rtl/host/*.sv) \
            $(ROOT)/tb/sim/ecp5_io_sim.sv $(ROOT)/tb/sim/ecp5_pad_sim.sv

$(BUILD)/host/Vtb_host: host/tb_host.sv $(HOST_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(HOST_RTL) $(abspath host/tb_host.sv) --top-module tb_host -Mdir $(dir $@) -o Vtb_host \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

host-ci: $(BUILD)/host/Vtb_host
	timeout 300 $< +verilator+seed+$(SEED)

# PARSER AND DISPATCHER
.PHONY: parse-ci parse-full

PARSE_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/conn/nf_conn_pkg.sv $(ROOT)/rtl/parser/nf_parser.sv \
             $(ROOT)/rtl/dispatch/nf_dispatcher.sv $(ROOT)/rtl/dispatch/nf_path_tables.sv

$(BUILD)/parse/Vtb_parse: parse/tb_parse.sv parse/parse_tb.cpp $(PARSE_RTL) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref -LDFLAGS $(MODEL_LIB) \
	  $(PARSE_RTL) $(abspath parse/tb_parse.sv) $(abspath parse/parse_tb.cpp) \
	  --top-module tb_parse -Mdir $(dir $@) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

parse-ci: $(BUILD)/parse/Vtb_parse
	timeout 600 $< --frames 20000 --seed $(SEED)

parse-full: $(BUILD)/parse/Vtb_parse
	timeout 7200 $< --frames 400000 --seed $(SEED)

# FIREWALL AND BALANCER
# fwlb_hook.h is forced into a compile of the model's fwlb.cpp of our own, so that the
# testbench sees every close that the model issues. model/ref stays as it is.
.PHONY: fwlb-ci fwlb-full

FWLB_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(ROOT)/rtl/conn/nf_conn_pkg.sv $(ROOT)/rtl/fwlb/nf_fwlb_pkg.sv \
            $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/fwlb/*.sv))

$(BUILD)/fwlb/fwlb_hooked.o: $(ROOT)/model/ref/fwlb.cpp fwlb/fwlb_hook.h $(MODEL_LIB)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -I$(ROOT)/model/ref -include $(abspath fwlb/fwlb_hook.h) -c $< -o $@

$(BUILD)/fwlb/Vnf_fwlb: fwlb/fwlb_tb.cpp fwlb/fwlb_hook.h $(FWLB_RTL) $(BUILD)/fwlb/fwlb_hooked.o $(MODEL_LIB)
	verilator --cc --exe --build -j $(JOBS) -O3 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref -CFLAGS -I$(CURDIR)/fwlb \
	  -LDFLAGS "$(BUILD)/fwlb/fwlb_hooked.o $(MODEL_LIB)" \
	  $(FWLB_RTL) $(abspath fwlb/fwlb_tb.cpp) \
	  --top-module nf_fwlb -Mdir $(dir $@) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

fwlb-ci: $(BUILD)/fwlb/Vnf_fwlb
	timeout 600 $< 400 $(SEED)

fwlb-full: $(BUILD)/fwlb/Vnf_fwlb
	timeout 7200 $< 10000 $(SEED)

# L2 SWITCH
.PHONY: l2-ci l2-full

L2_RTL := $(ROOT)/rtl/common/nf_pkg.sv $(wildcard $(ROOT)/rtl/l2/*.sv)

$(BUILD)/l2/Vnf_l2: l2/l2_tb.cpp $(L2_RTL) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) -O3 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-std=c++17 -O2" -CFLAGS -I$(ROOT)/model/ref -LDFLAGS $(MODEL_LIB) \
	  $(L2_RTL) $(abspath l2/l2_tb.cpp) \
	  --top-module nf_l2 -Mdir $(dir $@) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

l2-ci: $(BUILD)/l2/Vnf_l2
	timeout 300 $< 100000 $(SEED)

l2-full: $(BUILD)/l2/Vnf_l2
	timeout 7200 $< 5000000 $(SEED)

clean:
	rm -rf $(BUILD)/conn $(BUILD)/conn-io $(BUILD)/acl* $(BUILD)/mac* $(BUILD)/hash_ecc $(BUILD)/buffer \
	  $(BUILD)/host $(BUILD)/parse $(BUILD)/fwlb $(BUILD)/l2 $(BUILD)/model $(LOGS)
