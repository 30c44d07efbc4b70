// ============================================================================
// fh_store_banks.sv : four striped payload banks
// ============================================================================

module fh_store_banks
  import fh_pkg::*;
(
  input  logic                              clk,

  input  logic                              wr_en,
  input  logic [ADDR_W-1:0]                 wr_addr,
  input  logic [63:0]                       wr_data,

  // The read enable only feeds the simulation collision check
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0]              rd_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0][ADDR_W-3:0]  rd_row,
  output logic [NUM_BANKS-1:0][63:0]        rd_data
);

  localparam int ROW_W = ADDR_W - 2;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    // Readers never ask for a row in the cycle it is written, so the
    // collision logic that would otherwise be added is left out.
    (* no_rw_check *)
    logic [63:0]      mem [BANK_WORDS];
    logic             bank_wr_en;
    logic [ROW_W-1:0] bank_wr_row;
    logic [63:0]      bank_wr_data;
    logic [63:0]      ram_q;

    // Write fan-out register, placed at the bank
    always_ff @(posedge clk) begin
      bank_wr_en   <= wr_en && (wr_addr[1:0] == 2'(b));
      bank_wr_row  <= wr_addr[ADDR_W-1:2];
      bank_wr_data <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (bank_wr_en) mem[bank_wr_row] <= bank_wr_data;
    end

    // Read every cycle. An enable here costs a hold mux per bit in fabric.
    always_ff @(posedge clk) begin
      ram_q <= mem[rd_row[b]];
`ifdef SIM
      // The EBR's result is undefined here, so the model returns junk
      if (bank_wr_en && rd_row[b] == bank_wr_row) ram_q <= ~mem[rd_row[b]];
`endif
    end

    always_ff @(posedge clk) begin
      rd_data[b] <= ram_q;
    end

`ifdef SIM
    /* verilator lint_off PROCASSINIT */
    // A read of the row that port A writes in the same cycle returns undefined
    // data in the EBR, so every such read is counted for the testbench.
    int collisions = 0;
    always_ff @(posedge clk) begin
      if (rd_en[b] && bank_wr_en && rd_row[b] == bank_wr_row) collisions <= collisions + 1;
    end
`endif

  end

endmodule
