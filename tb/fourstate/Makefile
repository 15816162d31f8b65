SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate

# SOURCES
# The RTL list is derived as the repository Makefile derives it. RTL_OVERRIDE names copies
# that replace the RTL file of the same name.
RTL_DIR      ?= $(ROOT)/rtl
PACKAGES     := $(RTL_DIR)/common/nf_pkg.sv \
                $(sort $(filter-out $(RTL_DIR)/common/nf_pkg.sv,$(wildcard $(RTL_DIR)/*/*_pkg.sv)))
RTL_ALL      := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*/*.sv)))
RTL_OVERRIDE ?=
RTL          := $(filter-out $(foreach f,$(RTL_OVERRIDE),%/$(notdir $(f))),$(RTL_ALL)) \
                $(abspath $(RTL_OVERRIDE))
SIM_MODELS   := $(addprefix $(ROOT)/tb/sim/,ecp5_clk_sim.sv ecp5_io_sim.sv ecp5_pad_sim.sv)
TB_SOURCES   := $(addprefix $(CURDIR)/,tb_fourstate.sv sram_pair_fourstate.sv bwmux_cell.sv)

NETLIST := $(BUILD)/canopy_nf_fourstate.v
SIM     := $(BUILD)/tb_fourstate.vvp

# Simulated microseconds checked after the last reset release, and the wall-clock limit
WINDOW_US ?= 10
TIMEOUT_S ?= 1800

.PHONY: all run netlist build trace fault clean FORCE

all: run

# NETLIST
# The stamp changes only when the source list or a source changes, so a different
# RTL_OVERRIDE rebuilds the netlist.
$(BUILD)/sources.sha256: FORCE
	@mkdir -p $(BUILD)
	@for file in $(RTL); do [ -f "$$file" ] || { echo "fourstate: missing source $$file"; exit 1; }; done
	@printf '%s\n' $(RTL) > $(BUILD)/sources.f
	@sha256sum $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Yosys elaborates the RTL and writes it back as plain Verilog without mapping anything.
# Assertions are dropped as in synthesis, and the ECP5 primitives stay black boxes, filled
# in by the simulation models.
$(NETLIST): $(BUILD)/sources.sha256 netlist_init.py Makefile
	yosys -q -l $(BUILD)/yosys.log -p " \
	  read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v $(ROOT)/flow/ecp5_io_cells.v \
	    --empty-blackboxes -f $(BUILD)/sources.f --top canopy_nf; \
	  chformal -remove; \
	  hierarchy -top canopy_nf; \
	  proc; \
	  opt_clean; \
	  rename -enumerate; \
	  write_verilog -noattr $(BUILD)/canopy_nf_elaborated.v; \
	  write_json $(BUILD)/canopy_nf.json"
	python3 netlist_init.py $(BUILD)/canopy_nf_elaborated.v $@

netlist: $(NETLIST)

# SIMULATION
$(SIM): $(NETLIST) $(SIM_MODELS) $(TB_SOURCES)
	iverilog -g2012 -o $@ -s tb_fourstate $(TB_SOURCES) $(SIM_MODELS) $(NETLIST) \
	  > $(BUILD)/iverilog.log 2>&1 || { tail -40 $(BUILD)/iverilog.log; exit 1; }

build: $(SIM)

# A run passes only with a zero exit status and exactly one PASS line, so a crash, a
# time-out or a run cut short fails it.
run: $(SIM)
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT_S) vvp -n $(SIM) +window_us=$(WINDOW_US) > $(BUILD)/run.log 2>&1 || status=$$?; \
	grep '^fourstate:' $(BUILD)/run.log || true; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "fourstate: FAIL  time-out after $(TIMEOUT_S) s"; fi; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^fourstate: PASS' $(BUILD)/run.log)" -ne 1 ]; then \
	  echo "fourstate: run failed (status $$status, $$seconds s), log in $(BUILD)/run.log"; exit 1; \
	fi; \
	echo "fourstate: run took $$seconds s"

# UNKNOWN TRACE
# make trace PIN=phy_reset_n[3] runs again with a waveform and follows the pin's unknown value
# back to the registers, memories or pins it comes from. AT_PS picks the time, by default the
# last time the pin became unknown. Internal names are the same in the netlist and in the
# JSON file because rename -enumerate has named every wire before both were written.
PIN   ?=
AT_PS ?=

trace: $(SIM)
	@test -n "$(PIN)" || { echo "fourstate: name a pin, for example PIN=phy_reset_n[3]"; exit 1; }
	timeout $(TIMEOUT_S) vvp -n $(SIM) +window_us=$(WINDOW_US) +vcd=$(BUILD)/trace.vcd \
	  > $(BUILD)/trace_run.log 2>&1 || true
	python3 xtrace.py $(BUILD)/canopy_nf.json $(BUILD)/trace.vcd '$(PIN)' $(if $(AT_PS),--at $(AT_PS))

# PLANTED FAULT
# A copy of the MDIO unit without the reset of PHY_RESET must fail the run on phy_reset_n.
FAULT_BUILD := $(BUILD)/fault
FAULT_COPY  := $(FAULT_BUILD)/rtl/nf_mdio.sv

fault:
	@mkdir -p $(dir $(FAULT_COPY))
	grep -v -E '^\s*phy_reset\s*<=\s*8.hFF;\s*$$' $(RTL_DIR)/host/nf_mdio.sv > $(FAULT_COPY) || true
	@test $$(( $$(wc -l < $(RTL_DIR)/host/nf_mdio.sv) - $$(wc -l < $(FAULT_COPY)) )) -eq 1 || \
	  { echo "fourstate: FAIL  the reset of PHY_RESET was not found in nf_mdio.sv"; exit 1; }
	@if $(MAKE) --no-print-directory run BUILD=$(FAULT_BUILD) RTL_OVERRIDE=$(FAULT_COPY); then \
	  echo "fourstate: FAIL  the planted fault was not caught"; exit 1; \
	fi
	@grep -q '^fourstate: FAIL  phy_reset_n\[' $(FAULT_BUILD)/run.log || \
	  { echo "fourstate: FAIL  the planted fault failed the run without naming phy_reset_n"; exit 1; }
	@echo "fourstate: PASS  the planted fault was caught on phy_reset_n"

clean:
	rm -rf $(BUILD)
