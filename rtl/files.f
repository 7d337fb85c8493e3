rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/sram_256x64.sv
rtl/mac_slice.sv
rtl/pair_error.sv
rtl/pass_sequencer.sv
rtl/ffe_capture.sv
rtl/training_gen.sv
rtl/precoder_replica.sv
rtl/dsp_engine.sv
rtl/renormalizer.sv
rtl/reset_control.sv
rtl/async_fifo.sv
rtl/mgmt_link.sv
rtl/packet_rx.sv
rtl/packet_tx.sv
rtl/command_control.sv
rtl/krakow_thp.sv
