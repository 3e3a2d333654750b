# ==============================================================================
# buffer.mk    Unit tests of ingress, elastic buffer and scheduler
# ==============================================================================

BUFFER_BUILD      := build/unit_buffer
BUFFER_RTL        := rtl/ingress.sv rtl/elastic_buffer.sv rtl/read_scheduler.sv rtl/sram_64x256.sv rtl/sram_64x28.sv
BUFFER_MODELS     := rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv
BUFFER_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
BUFFER_TESTS      := ports8 port1 port1_random small underrun underrun1 paced paced_mixed
BUFFER_SEEDS      := 1 2
BUFFER_CYCLES     := 100000

.PHONY: buffer_test buffer_lint buffer_synth

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

buffer_lint:
	verilator --lint-only -Wall --top-module ingress rtl/ingress.sv
	verilator --lint-only -Wall --top-module read_scheduler rtl/read_scheduler.sv
	verilator --lint-only -Wall --top-module elastic_buffer rtl/elastic_buffer.sv rtl/sram_64x256.sv rtl/sram_64x28.sv $(BUFFER_MODELS)
	yosys -q -p "read_liberty -lib $(BUFFER_MACRO_LIBS); read_slang --ignore-assertions $(BUFFER_RTL) --top elastic_buffer --top ingress --top read_scheduler; hierarchy -check"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$(BUFFER_BUILD)/Vbuffer_tb: $(BUFFER_RTL) $(BUFFER_MODELS) tests/unit/buffer_tb.sv
	mkdir -p $(BUFFER_BUILD)/obj
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module buffer_tb --Mdir $(BUFFER_BUILD)/obj -o ../Vbuffer_tb \
	    $(BUFFER_RTL) $(BUFFER_MODELS) tests/unit/buffer_tb.sv

buffer_test: $(BUFFER_BUILD)/Vbuffer_tb
	set -e; for test in $(BUFFER_TESTS); do for seed in $(BUFFER_SEEDS); do \
	    $(BUFFER_BUILD)/Vbuffer_tb +test=$$test +seed=$$seed +cycles=$(BUFFER_CYCLES); \
	done; done

# ------------------------------------------------------------------------------
# Synthesis and timing estimate
# ------------------------------------------------------------------------------

buffer_synth:
	BUILD=$(BUFFER_BUILD) yosys -c tests/unit/buffer_synth.tcl -l $(BUFFER_BUILD)/synth.log > /dev/null
	BUILD=$(BUFFER_BUILD) sta -no_init -exit tests/unit/buffer_sta.tcl | tee $(BUFFER_BUILD)/sta.log
