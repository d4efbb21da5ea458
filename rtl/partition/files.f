rtl/common/mbf_clock_and.sv
rtl/common/mbf_clock_buffer.sv
rtl/common/mbf_history_ram.sv
rtl/common/mbf_reset_sync.sv
rtl/partition/mbf_capture.sv
rtl/partition/mbf_element.sv
rtl/partition/mbf_fetch.sv
rtl/partition/mbf_lane.sv
rtl/partition/mbf_sum.sv
rtl/partition/mbf_partition.sv
