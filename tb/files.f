rtl/rtu_pkg.sv
rtl/rtu_axi_regs.sv
rtl/rtu_sched_age.sv
rtl/rtu_sched_credit.sv
rtl/rtu_sched_read.sv
rtl/rtu_sched_done.sv
rtl/rtu_clock_gate.sv
rtl/rtu_sched_entry.sv
rtl/rtu_sched_picker.sv
rtl/rtu_sched.sv
rtl/rtu_slice_credit.sv
rtl/rtu_slice_load.sv
rtl/rtu_sram.sv
rtl/rtu_slice_memory.sv
rtl/rtu_slice_queue.sv
rtl/rtu_slice_readout.sv
rtl/rtu_slice.sv
rtl/rtu_top_channel.sv
rtl/rtu_top_event_counter.sv
rtl/rtu_top_counters.sv
rtl/rtu_top_dispatch.sv
rtl/rtu_top_done_queue.sv
rtl/rtu_top_hit_stage.sv
rtl/rtu_top_link_stage.sv
rtl/rtu_top_load.sv
rtl/rtu_top.sv
tb/models/fakeram_256x128.sv
tb/rtu_tb_pkg.sv
tb/rtu_tb_lane.sv
tb/rtu_tb_axi.sv
tb/rtu_tb.sv
