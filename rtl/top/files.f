rtl/common/mbf_sync.sv
rtl/common/mbf_reset_sync.sv
rtl/common/mbf_clock_gate.sv
rtl/common/mbf_clock_mux.sv
rtl/common/mbf_clock_and.sv
rtl/common/mbf_beam_table_ram.sv
rtl/top/mbf_clock_root.sv
rtl/top/mbf_sequencer.sv
rtl/top/mbf_table_port.sv
rtl/top/mbf_beam_engine.sv
rtl/top/mbf_code_generator.sv
rtl/top/mbf_channel_combiner.sv
rtl/top/mbf_registers.sv
rtl/top/mbf_axi_slave.sv
rtl/top/mbf_top.sv
