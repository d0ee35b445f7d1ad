rtl/host/awg_mac.sv
rtl/host/awg_udp.sv
rtl/host/awg_frame_fifo.sv
rtl/host/awg_loader.sv
rtl/host/awg_host_core.sv
rtl/host/awg_rgmii.sv
rtl/host/awg_host.sv
