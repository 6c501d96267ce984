# rtl/files.f : synthesis and simulation source list, package first
rtl/common/raid_pkg.sv
rtl/clock/sync_bit.sv
rtl/clock/sync_pulse.sv
rtl/clock/reset_sync.sv
rtl/clock/async_fifo.sv
rtl/clock/gearing_start.sv
rtl/clock/clock_reset.sv
rtl/link/link_phy_rx.sv
rtl/link/link_phy_tx.sv
rtl/link/link_sync_bits.sv
rtl/link/link_reset_sync.sv
rtl/link/link_gray_cross.sv
rtl/link/link_block_ram.sv
rtl/link/link_async_fifo.sv
rtl/link/link_mailbox.sv
rtl/link/link_rx_framer.sv
rtl/link/link_tx_builder.sv
rtl/link/link_core_port.sv
rtl/link/host_link_layer.sv
rtl/member/member_sync.sv
rtl/member/member_reset_sync.sv
rtl/member/member_buffer.sv
rtl/member/member_bus.sv
rtl/member/member_pads.sv
rtl/member/member_fabric.sv
rtl/member/member_ctrl.sv
rtl/sdram/sdram_cdc_fifo.sv
rtl/sdram/sdram_pads.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/table_arbiter.sv
rtl/sdram/sdram_unit.sv
rtl/core/pq_ram.sv
rtl/core/pq_accumulator.sv
rtl/core/commit_ram.sv
rtl/core/commit_block_index.sv
rtl/core/commit_free_queue.sv
rtl/core/commit_rebuild.sv
rtl/core/member_status_broadcast.sv
rtl/core/membership.sv
rtl/core/commit_engine.sv
rtl/core/stripe_allocator.sv
rtl/core/summary_writer.sv
rtl/core/write_bus_tree.sv
rtl/core/write_scheduler.sv
rtl/core/relocation_mover.sv
rtl/core/member_command_arbiter.sv
rtl/core/read_bus_tree.sv
rtl/core/erasure_solver.sv
rtl/core/read_path.sv
rtl/core/core_dispatch.sv
rtl/core/register_file.sv
rtl/core/core_top.sv
rtl/bc/bc_port.sv
rtl/flash/flash_update.sv
rtl/flash/fallback_gate.sv
rtl/bourges_top.sv
