// Some compiles read this file twice, once included and once from a file
// list, so the package is guarded.
`ifndef LSC_TABLE_FAULT_PKG
`define LSC_TABLE_FAULT_PKG

// fault that a testbench puts on the reads of one table
package lsc_table_fault_pkg;
  typedef enum int {FLIP, STUCK_AT_0, STUCK_AT_1} fault_kind_t;

  // table number, -1 for none
  int fault_table = -1;
  int fault_bit = 0;
  fault_kind_t fault_kind = FLIP;
endpackage

`endif

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] stored [128];
  logic [63:0] memory [128];

  // write port, masked per bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      stored[waddr_in] <= (stored[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The table number is the digit after the last "ptab" in the instance
  // path, because the netlists are flattened but keep u_ptabN in the names.
  int table_index;

  initial begin
    string path;
    path = $sformatf("%m");
    table_index = -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "ptab" && path[i + 4] >= "0" && path[i + 4] <= "9")
        table_index = path[i + 4] - "0";
  end

  // words as the read port sees them
  logic        faulty;
  logic [63:0] fault_mask;

  assign faulty = table_index >= 0 && table_index == lsc_table_fault_pkg::fault_table;
  assign fault_mask = 64'd1 << lsc_table_fault_pkg::fault_bit;

  always_comb begin
    for (int word = 0; word < 128; word++) begin
      if (!faulty)
        memory[word] = stored[word];
      else if (lsc_table_fault_pkg::fault_kind == lsc_table_fault_pkg::STUCK_AT_0)
        memory[word] = stored[word] & ~fault_mask;
      else if (lsc_table_fault_pkg::fault_kind == lsc_table_fault_pkg::STUCK_AT_1)
        memory[word] = stored[word] | fault_mask;
      else
        memory[word] = stored[word] ^ fault_mask;
    end
  end

  // read port, registered
  // a read and a write of one word on the same edge return the old word,
  // and the output holds its last word while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
