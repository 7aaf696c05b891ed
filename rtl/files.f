rtl/mru_sync.sv
rtl/mru_reset_sync.sv
rtl/mru_clock_gate.sv
rtl/mru_sram_node.sv
rtl/mru_sram_sort.sv
rtl/mru_sram_hist.sv
rtl/mru_bank_port.sv
rtl/mru_find_thread.sv
rtl/mru_sequencer.sv
rtl/mru_union.sv
rtl/mru_union_find.sv
rtl/mru_loader.sv
rtl/mru_sorter.sv
rtl/mru_resolve.sv
rtl/mru_output.sv
rtl/mru_passthru.sv
rtl/mru_regs.sv
rtl/mru_ctrl.sv
rtl/mru.sv
