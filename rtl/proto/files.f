rtl/host/awg_mac.sv
rtl/host/awg_udp.sv
rtl/host/awg_frame_fifo.sv
rtl/host/awg_loader.sv
rtl/host/awg_host_core.sv
rtl/host/awg_rgmii.sv
rtl/host/awg_host.sv
rtl/trace/awg_trace_packer.sv
rtl/trace/awg_sdram.sv
rtl/trace/awg_trace.sv
rtl/trace/awg_sdram_pins.sv
rtl/proto/awg_host_port.sv
rtl/proto/awg_sync_bit.sv
rtl/proto/awg_reset_sync.sv
rtl/proto/awg_clock_tree.sv
rtl/proto/awg_reference_monitor.sv
rtl/proto/awg_port_sequencer.sv
rtl/proto/awg_clocking.sv
rtl/proto/awg_port_timing.sv
rtl/proto/awg_dac_port.sv
rtl/proto/awg_trigger_stream.sv
rtl/proto/awg_bus_crossing.sv
rtl/proto/awg_trace_fifo.sv
rtl/proto/awg_host_pins.sv
rtl/proto/awg_top.sv
