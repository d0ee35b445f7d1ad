rtl/engine/awg_pkg.sv
rtl/engine/awg_event_merge.sv
rtl/engine/awg_fetch.sv
rtl/engine/awg_nco.sv
rtl/engine/awg_crossfade.sv
rtl/engine/awg_realign.sv
rtl/engine/awg_gain.sv
rtl/engine/awg_sample_path.sv
rtl/engine/awg_sequencer.sv
rtl/engine/awg_engine.sv
rtl/engine/awg_bridge.sv
rtl/engine/awg_core.sv
