ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/top/unit

TOP_RTL := $(ROOT)/rtl/kv_pkg.sv \
           $(ROOT)/rtl/kv_clock_gate.sv \
           $(ROOT)/rtl/kv_sync.sv \
           $(ROOT)/rtl/kv_reset_sync.sv \
           $(ROOT)/rtl/kv_arbiter.sv \
           $(ROOT)/rtl/kv_xbar_queue.sv \
           $(ROOT)/rtl/kv_write_port.sv \
           $(ROOT)/rtl/kv_ack_return.sv \
           $(ROOT)/rtl/kv_gather_merge.sv \
           $(ROOT)/rtl/kv_step_scheduler.sv \
           $(ROOT)/rtl/kv_slice_clock.sv \
           $(ROOT)/rtl/kv_apb_regs.sv \
           $(ROOT)/rtl/kv_config_core.sv \
           $(ROOT)/rtl/kv_write_scheduler.sv

# the slice is replaced by a traffic model, and the kit clock gate by a behavioural one
MODELS := ICGx1_ASAP7_75t_R.sv slice_model/kv_slice.sv
BREAK  ?=

.PHONY: arbiter top

arbiter: $(BUILD)/arbiter/Vkv_arbiter_tb
	$< $(if $(BREAK),+break=$(BREAK))

top: $(BUILD)/top/Vkv_write_scheduler_tb
	$< +test=credit $(if $(BREAK),+break=$(BREAK))
	$< +test=gather $(if $(BREAK),+break=$(BREAK))
	$< +test=config $(if $(BREAK),+break=$(BREAK))

$(BUILD)/arbiter/Vkv_arbiter_tb: $(ROOT)/rtl/kv_arbiter.sv kv_arbiter_tb.sv
	mkdir -p $(BUILD)/arbiter
	verilator --binary --timing -j 3 -Wno-fatal --top-module kv_arbiter_tb -Mdir $(BUILD)/arbiter $^

$(BUILD)/top/Vkv_write_scheduler_tb: $(TOP_RTL) $(MODELS) kv_write_scheduler_tb.sv
	mkdir -p $(BUILD)/top
	verilator --binary --timing -j 3 -Wno-fatal --top-module kv_write_scheduler_tb -Mdir $(BUILD)/top $^
