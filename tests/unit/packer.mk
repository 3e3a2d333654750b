# ==============================================================================
# packer.mk    Packer and gearbox unit tests
# ==============================================================================

UNIT_PACKER_BUILD ?= build/unit_packer
UNIT_PACKER_SRC   ?= rtl
UNIT_PACKER_TESTS ?= tests/unit
UNIT_PACKER_RTL   := $(addprefix $(UNIT_PACKER_SRC)/,packer.sv row_convert.sv packer_port.sv window_datapath.sv \
                     rate_adapter.sv gearbox.sv clock_gate.sv)
UNIT_PACKER_TB    := $(UNIT_PACKER_TESTS)/packer_tb.sv
UNIT_PACKER_JOBS  ?= 4

# Each run: name, then plusargs. Configurations: 0 to 3 one port at 1, 2, 4
# and 8 lanes, 4 eight 1-lane ports, 5 to 7 mixed lane maps. Supply 0 keeps
# every frame ready, 1 stores whole frames at random times, 2 adds underruns.
UNIT_PACKER_RUNS := \
    l1_sat:+cfg=0+supply=0+del=0+floor=1 \
    l2_sat:+cfg=1+supply=0+del=0+floor=0 \
    l4_sat:+cfg=2+supply=0+del=0+floor=2 \
    l8_sat:+cfg=3+supply=0+del=0+floor=1 \
    l8_sat_stall:+cfg=3+supply=0+del=0+ready=90+floor=0 \
    p8_sat:+cfg=4+supply=0+del=0+floor=1 \
    l1_del:+cfg=0+supply=1+del=40+ready=90+floor=0 \
    l2_del:+cfg=1+supply=1+del=60+ready=90+floor=1 \
    l4_del:+cfg=2+supply=1+del=50+ready=80+floor=2 \
    l8_del:+cfg=3+supply=1+del=30+ready=90+floor=1 \
    l8_del_sat:+cfg=3+supply=0+del=20+floor=0 \
    p8_del:+cfg=4+supply=1+del=64+ready=90+floor=2 \
    p8_del_sat:+cfg=4+supply=0+del=30+floor=0 \
    mix5:+cfg=5+supply=1+del=50+ready=90+floor=1 \
    mix6:+cfg=6+supply=1+del=50+ready=95+floor=0 \
    mix7:+cfg=7+supply=0+del=40+ready=90+floor=2 \
    mix7_wait:+cfg=7+supply=1+del=40+ready=90+floor=2 \
    l8_cut:+cfg=3+supply=2+del=40+ready=90+floor=1 \
    l1_cut:+cfg=0+supply=2+del=40+ready=90+floor=0 \
    p8_cut:+cfg=4+supply=2+del=80+ready=95+floor=2 \
    mix5_cut:+cfg=5+supply=2+del=50+ready=90+floor=1 \
    l8_lazy:+cfg=3+supply=0+del=0+lazy=1+floor=1 \
    l8_burst:+cfg=3+supply=0+burst=1+floor=1 \
    l1_burst:+cfg=0+supply=0+burst=1+floor=0

UNIT_PACKER_DEPTHS := 2 4 6

.PHONY: unit_packer unit_packer_lint

$(UNIT_PACKER_BUILD)/d%/Vpacker_tb: $(UNIT_PACKER_RTL) $(UNIT_PACKER_TB)
	@mkdir -p $(UNIT_PACKER_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_PACKER_JOBS) \
	    --top-module packer_tb -GSTAGING=$* -Mdir $(UNIT_PACKER_BUILD)/d$* \
	    $(UNIT_PACKER_RTL) $(UNIT_PACKER_TB) > $(UNIT_PACKER_BUILD)/d$*.build.log 2>&1 \
	    || { tail -40 $(UNIT_PACKER_BUILD)/d$*.build.log; exit 1; }

unit_packer_lint:
	verilator --lint-only -Wall --top-module packer $(filter-out %/gearbox.sv,$(UNIT_PACKER_RTL))
	verilator --lint-only -Wall --top-module gearbox $(UNIT_PACKER_SRC)/gearbox.sv $(UNIT_PACKER_SRC)/clock_gate.sv

# Each run uses the staging depth as its seed unless UNIT_PACKER_SEEDS lists others
UNIT_PACKER_SEEDS ?=

unit_packer: unit_packer_lint $(foreach d,$(UNIT_PACKER_DEPTHS),$(UNIT_PACKER_BUILD)/d$(d)/Vpacker_tb)
	@mkdir -p $(UNIT_PACKER_BUILD)
	@pass=0; fail=0; \
	for depth in $(UNIT_PACKER_DEPTHS); do \
	    for seed in $(if $(UNIT_PACKER_SEEDS),$(UNIT_PACKER_SEEDS),$$depth); do \
	        for run in $(UNIT_PACKER_RUNS); do \
	            name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	            log=$(UNIT_PACKER_BUILD)/d$$depth/$$name.s$$seed.log; \
	            if $(UNIT_PACKER_BUILD)/d$$depth/Vpacker_tb $$args +seed=$$seed > $$log 2>&1 && grep -q '^PASS' $$log; then \
	                pass=$$((pass + 1)); \
	            else \
	                fail=$$((fail + 1)); echo "FAIL d$$depth $$name seed $$seed ($$log)"; \
	            fi; \
	        done; \
	    done; \
	done; \
	echo "unit_packer: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Synthesis of packer and gearbox alone, then a timing estimate
UNIT_PACKER_LIBS := asap7sc7p5t_AO_LVT_SS_nldm_211120 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
                    asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120

.PHONY: unit_packer_synth

unit_packer_synth: $(UNIT_PACKER_RTL) $(UNIT_PACKER_TESTS)/packer_gearbox.sv $(UNIT_PACKER_TESTS)/packer_icg.sv
	mkdir -p $(UNIT_PACKER_BUILD)/lib
	for lib in $(UNIT_PACKER_LIBS); do zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib.lib.gz > $(UNIT_PACKER_BUILD)/lib/$$lib.lib; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(UNIT_PACKER_BUILD)/lib/
	UNIT_PACKER_BUILD=$(UNIT_PACKER_BUILD) UNIT_PACKER_SRC=$(UNIT_PACKER_SRC) UNIT_PACKER_TESTS=$(UNIT_PACKER_TESTS) \
	    yosys -q -l $(UNIT_PACKER_BUILD)/synth.log -c $(UNIT_PACKER_TESTS)/packer_synth.tcl
	UNIT_PACKER_BUILD=$(UNIT_PACKER_BUILD) sta -no_init -exit $(UNIT_PACKER_TESTS)/packer_sta.tcl > $(UNIT_PACKER_BUILD)/sta.log
	cat $(UNIT_PACKER_BUILD)/timing_summary.rpt
