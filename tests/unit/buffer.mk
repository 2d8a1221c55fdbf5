ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/buffer/unit

RTL := $(ROOT)/rtl/kv_pkg.sv \
       $(ROOT)/rtl/kv_ram_256x64.sv \
       $(ROOT)/rtl/kv_ram_256x32.sv \
       $(ROOT)/rtl/kv_token_combiner.sv \
       $(ROOT)/rtl/kv_egress.sv \
       $(ROOT)/rtl/kv_buffer.sv

MODELS := fakeram_256x64.sv fakeram7_256x32.sv

buffer: $(BUILD)/kv_buffer_tb/Vkv_buffer_tb
	$<

$(BUILD)/kv_buffer_tb/Vkv_buffer_tb: $(RTL) $(MODELS) kv_buffer_tb.sv
	mkdir -p $(BUILD)/kv_buffer_tb
	verilator --binary --timing --assert -j 3 -Wno-fatal --top-module kv_buffer_tb \
	  -Mdir $(BUILD)/kv_buffer_tb $(RTL) $(MODELS) kv_buffer_tb.sv

.PHONY: buffer
