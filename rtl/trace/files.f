rtl/trace/awg_trace_packer.sv
rtl/trace/awg_sdram.sv
rtl/trace/awg_trace.sv
rtl/trace/awg_sdram_pins.sv
