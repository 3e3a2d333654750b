# ==============================================================================
# control.mk    Unit checks of the register port, bus and top
# ==============================================================================

# Run from the repository root: make -f tests/unit/control.mk control

BUILD   := build/unit_control
THREADS := 4
STUBS   := $(BUILD)/stubs
VLT     := tests/unit/control.vlt

WRAPPERS := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/clock_reset.sv
REG_PORT := rtl/reg_file.sv rtl/reg_core.sv rtl/reg_port.sv
CONTROL  := $(WRAPPERS) rtl/through_bus.sv $(REG_PORT) rtl/apapane_txp.sv
UNITS    := ingress elastic_buffer read_scheduler packer gearbox

# Units not yet in rtl/ are taken from port-only stubs
UNIT_FILES = $(foreach unit,$(UNITS),$(if $(wildcard rtl/$(unit).sv),,$(STUBS)/$(unit).sv))
OTHER_RTL  = $(filter-out $(CONTROL),$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)

PLATFORM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR  := $(BUILD)/lib
LIBS     := SEQ_LVT_SS_nldm_220123 AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 \
            OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120

.PHONY: control control-lint control-slang control-unit control-synth

control: control-lint control-slang control-unit control-synth

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

control-lint:
	verilator --lint-only -Wall $(VLT) $(WRAPPERS) $(REG_PORT) --top-module reg_port
	verilator --lint-only -Wall $(VLT) $(WRAPPERS) rtl/through_bus.sv --top-module through_bus
	verilator --lint-only -Wall $(VLT) $(WRAPPERS) --top-module clock_reset
	verilator --lint-only -Wall $(VLT) $(if $(strip $(UNIT_FILES)),$(STUBS)/stubs.vlt) $(CONTROL) $(OTHER_RTL) $(UNIT_FILES) --top-module apapane_txp

control-slang:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/slang.log -p "read_slang -D SYNTHESIS --ignore-assertions $(CONTROL) $(OTHER_RTL) $(UNIT_FILES) --top apapane_txp; hierarchy -check -top apapane_txp"

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

$(BUILD)/reg_port/Vreg_port_tb: tests/unit/reg_port_tb.sv $(WRAPPERS) $(REG_PORT)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module reg_port_tb -Mdir $(BUILD)/reg_port \
	    tests/unit/reg_port_tb.sv $(WRAPPERS) $(REG_PORT)

$(BUILD)/through_bus/Vthrough_bus_tb: tests/unit/through_bus_tb.sv $(WRAPPERS) rtl/through_bus.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module through_bus_tb -Mdir $(BUILD)/through_bus \
	    tests/unit/through_bus_tb.sv $(WRAPPERS) rtl/through_bus.sv

# Each run must print its pass line, so a crash or time-out fails
control-unit: $(BUILD)/reg_port/Vreg_port_tb $(BUILD)/through_bus/Vthrough_bus_tb
	$(BUILD)/reg_port/Vreg_port_tb +core_period_ps=889  | tee $(BUILD)/reg_port_889.log
	grep -q "^UNIT PASS" $(BUILD)/reg_port_889.log
	$(BUILD)/reg_port/Vreg_port_tb +core_period_ps=7300 | tee $(BUILD)/reg_port_7300.log
	grep -q "^UNIT PASS" $(BUILD)/reg_port_7300.log
	$(BUILD)/through_bus/Vthrough_bus_tb | tee $(BUILD)/through_bus.log
	grep -q "^UNIT PASS" $(BUILD)/through_bus.log

# ------------------------------------------------------------------------------
# Synthesis of reg_port and through_bus, ASAP7 LVT SS
# ------------------------------------------------------------------------------

$(LIB_DIR)/%.lib:
	mkdir -p $(LIB_DIR)
	if [ -f $(PLATFORM)/asap7sc7p5t_$*.lib.gz ]; then gunzip -c $(PLATFORM)/asap7sc7p5t_$*.lib.gz > $@; \
	else cp $(PLATFORM)/asap7sc7p5t_$*.lib $@; fi

control-synth: $(foreach lib,$(LIBS),$(LIB_DIR)/$(lib).lib)
	BUILD=$(BUILD) LIB_DIR=$(LIB_DIR) TOP=reg_port    SOURCES="$(WRAPPERS) $(REG_PORT)" \
	    yosys -q -l $(BUILD)/synth_reg_port.log -c tests/unit/control_synth.tcl
	BUILD=$(BUILD) LIB_DIR=$(LIB_DIR) TOP=through_bus SOURCES="$(WRAPPERS) rtl/through_bus.sv" \
	    yosys -q -l $(BUILD)/synth_through_bus.log -c tests/unit/control_synth.tcl
	BUILD=$(BUILD) LIB_DIR=$(LIB_DIR) TOP=clock_reset SOURCES="$(WRAPPERS)" \
	    yosys -q -l $(BUILD)/synth_clock_reset.log -c tests/unit/control_synth.tcl
