rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_64x256.sv
rtl/apb_regs.sv
rtl/table_write_sync.sv
rtl/pipe_ctrl.sv
rtl/ingress_stage.sv
rtl/hash_unit.sv
rtl/head_pipe.sv
rtl/vip_match.sv
rtl/pool_array.sv
rtl/member_select.sv
rtl/dip_table.sv
rtl/header_builder.sv
rtl/insert_shifter.sv
rtl/egress_stage.sv
rtl/l4lb_rewrite.sv
