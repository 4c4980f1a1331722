`timescale 1ns/1ps

// LATENCY PROBES
// Bound by module type, so that they find the same pins in the RTL and in the
// netlists, where the top's own instances are flattened and renamed.
module sam_sram_read_probe (
  input logic clk,
  input logic select,
  input logic read,
  input logic write
);

  import sam_tb_pkg::*;

  sram_role_t role;

  initial begin
    role = sram_role($sformatf("%m"));
    latency_monitor::add_sram(role);
  end

  always @(posedge clk)
    if (role != SRAM_OTHER && select && read && !write)
      latency_monitor::sram_read(role, $realtime);

endmodule

module sam_port_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        bc_valid,
  input logic        bc_first,
  input logic [11:0] bc_data
);

  import sam_tb_pkg::*;

  int index;

  initial begin
    index = partition_index($sformatf("%m"));
    latency_monitor::add_port(index);
  end

  always @(posedge clk)
    if (index >= 0)
      latency_monitor::port_sample(index, $realtime, {rst_n, bc_valid, bc_first, bc_data});

endmodule

bind sam_partition sam_port_probe u_latency_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .bc_valid (bc_valid),
  .bc_first (bc_first),
  .bc_data  (bc_data)
);

// Port B is the read port of the pixel buffer. The label SRAM shares the type.
bind RM_IHPSG13_2P_256x16_c2_bm_bist sam_sram_read_probe u_latency_probe (
  .clk    (B_CLK),
  .select (B_MEN),
  .read   (B_REN),
  .write  (B_WEN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sam_sram_read_probe u_latency_probe (
  .clk    (A_CLK),
  .select (A_MEN),
  .read   (A_REN),
  .write  (A_WEN)
);
