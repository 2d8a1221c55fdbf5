ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/slicectl/unit

SLICE_RTL := $(ROOT)/rtl/kv_pkg.sv \
             $(ROOT)/rtl/kv_ingress.sv \
             $(ROOT)/rtl/kv_admit.sv \
             $(ROOT)/rtl/kv_tracker.sv \
             $(ROOT)/rtl/kv_rotate_pair.sv \
             $(ROOT)/rtl/kv_rotator.sv \
             $(ROOT)/rtl/kv_e4m3.sv \
             $(ROOT)/rtl/kv_quantizer.sv \
             $(ROOT)/rtl/kv_ram_256x64.sv \
             $(ROOT)/rtl/kv_ram_256x32.sv \
             $(ROOT)/rtl/kv_token_combiner.sv \
             $(ROOT)/rtl/kv_egress.sv \
             $(ROOT)/rtl/kv_buffer.sv \
             $(ROOT)/rtl/kv_slice.sv

MODELS := fakeram_256x64.sv fakeram7_256x32.sv
PAIRS  ?= 4
BREAK  ?=

slice: $(BUILD)/pairs$(PAIRS)/Vkv_slice_tb
	$< $(if $(BREAK),+break=$(BREAK))

$(BUILD)/pairs$(PAIRS)/Vkv_slice_tb: $(SLICE_RTL) $(MODELS) $(ROOT)/tb/kv_ref_pkg.sv kv_slice_tb.sv
	mkdir -p $(BUILD)/pairs$(PAIRS)
	verilator --binary --timing --assert -j 3 -Wno-fatal --top-module kv_slice_tb -GROTATOR_PAIRS=$(PAIRS) \
	  -Mdir $(BUILD)/pairs$(PAIRS) $(SLICE_RTL) $(MODELS) $(ROOT)/tb/kv_ref_pkg.sv kv_slice_tb.sv

.PHONY: slice
